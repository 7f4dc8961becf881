import ast
import dataclasses
import shutil
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import band, cases, channelizer, chunks, dsss, receiver  # noqa: E402
from model import demod_reference as ref  # noqa: E402


# FIGURES FROM IEEE STD 802.11-2020

# Clause 15, spreading sequence
BARKER = [+1, -1, +1, +1, -1, +1, +1, +1, -1, -1, -1]

# Clause 15, DQPSK encoding table: dibit (d0, d1) to phase change in degrees
DQPSK_DEGREES = {(0, 0): 0, (0, 1): 90, (1, 1): 180, (1, 0): 270}

# Clause 16, DQPSK encoding table of CCK: phase change of even and odd symbols
CCK_DQPSK_DEGREES = {(0, 0): (0, 180), (0, 1): (90, 270), (1, 1): (180, 0), (1, 0): (270, 90)}

# Clause 16, QPSK encoding table of the 11 Mb/s phases phi2 to phi4
QPSK_DEGREES = {(0, 0): 0, (0, 1): 90, (1, 0): 180, (1, 1): 270}

# Clause 16, 5.5 Mb/s CCK encoding table: (d2, d3) to chips c0 to c7 with phi1 = 0
CCK_55_TABLE = {
    (0, 0): [1j, 1, 1j, -1, 1j, 1, -1j, 1],
    (0, 1): [-1j, -1, -1j, 1, 1j, 1, -1j, 1],
    (1, 0): [-1j, 1, -1j, -1, -1j, 1, 1j, 1],
    (1, 1): [1j, -1, 1j, 1, -1j, 1, 1j, 1],
}

# Clause 15, example of CRC calculation: SIGNAL 1 Mb/s, SERVICE 0, LENGTH 192 us
CRC_EXAMPLE_DATA = "0101 0000 0000 0000 0000 0011 0000 0000"
CRC_EXAMPLE_FCS = "0101 1011 0101 0111"

# Clause 16, example of LENGTH calculations at 11 Mb/s: octets, LENGTH, extension
LENGTH_EXAMPLES = [(1023, 744, 0), (1024, 745, 0), (1025, 746, 0), (1026, 747, 1)]


def bit_string(text):
    return [int(character) for character in text if character in "01"]


def every_rate_and_preamble():
    return [(rate, short) for rate in dsss.RATES for short in (False, True)
            if not (short and rate == 1)]


# CODE TABLES AND CRC

def test_barker_sequence():
    assert list(dsss.BARKER) == BARKER
    correlation = np.correlate(BARKER, BARKER, mode="full")
    assert correlation[10] == 11
    assert max(abs(np.delete(correlation, 10))) == 1


def test_dqpsk_table():
    for dibit, degrees in DQPSK_DEGREES.items():
        assert dsss.DQPSK_QUARTERS[dibit] * 90 == degrees


def test_qpsk_table():
    for dibit, degrees in QPSK_DEGREES.items():
        assert dsss.QPSK_QUARTERS[dibit] * 90 == degrees


def test_cck_55_table():
    for dibit, expected in CCK_55_TABLE.items():
        codeword = dsss.cck_codeword(0, *dsss.cck_phases(list(dibit), 5.5))
        assert np.allclose(codeword, expected), dibit


def test_cck_odd_symbols_turn_by_pi():
    for dibit, (even, odd) in CCK_DQPSK_DEGREES.items():
        for rate in (5.5, 11):
            width = 4 if rate == 5.5 else 8
            bits = (list(dibit) + [0] * (width - 2)) * 2
            symbols, _ = dsss.cck_chips(bits, rate, 0)
            first = np.angle(symbols[0][7], deg=True) % 360
            second = np.angle(symbols[1][7], deg=True) % 360
            assert round(first) % 360 == even
            assert round(second - first) % 360 == odd


def test_cck_continues_from_header_phase():
    psdu = bytes([0x00])
    chips = dsss.packet_chips(psdu, 11, True)
    header_end = dsss.packet_chip_count(0, 11, True)
    last_header = chips[header_end - 11:header_end] * np.array(BARKER)
    first_cck = chips[header_end:header_end + 8]
    scrambled = dsss.scramble(dsss.plcp_bits(psdu, 11, True).bits, dsss.SHORT_SEED)
    step = dsss.DQPSK_QUARTERS[tuple(scrambled[-8:-6])] * 90
    turn = np.angle(first_cck[7] / last_header[0], deg=True)
    assert round(turn) % 360 == step


def test_crc_example():
    data = bit_string(CRC_EXAMPLE_DATA)
    assert dsss.crc_bits(dsss.crc16(data)) == bit_string(CRC_EXAMPLE_FCS)
    header, good = dsss.parse_header(data + bit_string(CRC_EXAMPLE_FCS))
    assert good
    assert (header.signal, header.service, header.length) == (0x0A, 0x00, 192)
    assert dsss.psdu_octets(header.length, 1, header.service) == 24


def test_crc_catches_every_single_bit_error():
    header = dsss.header_fields(100, 11)
    bits = dsss.header_bits(header)
    for position in range(48):
        damaged = list(bits)
        damaged[position] ^= 1
        assert not dsss.parse_header(damaged)[1], position


def test_length_examples():
    for octets, length, extension in LENGTH_EXAMPLES:
        assert dsss.length_field(octets, 11) == (length, extension)
        service = dsss.SERVICE_LENGTH_EXTENSION if extension else 0
        assert dsss.psdu_octets(length, 11, service) == octets


def test_length_round_trip_every_rate():
    for rate in dsss.RATES:
        for octets in range(1, 300):
            header = dsss.header_fields(octets, rate)
            assert dsss.psdu_octets(header.length, rate, header.service) == octets


def test_header_fields():
    for rate, signal in ((1, 0x0A), (2, 0x14), (5.5, 0x37), (11, 0x6E)):
        header = dsss.header_fields(10, rate)
        assert header.signal == signal
        assert header.service & dsss.SERVICE_LOCKED_CLOCKS
    assert dsss.header_fields(10, 1).length == 80
    assert dsss.header_fields(10, 2).length == 40
    assert dsss.header_fields(10, 5.5).length == 15


def test_sfd_and_sync():
    long = dsss.plcp_bits(bytes(4), 2, False)
    short = dsss.plcp_bits(bytes(4), 2, True)
    assert long.bits[:128] == [1] * 128
    assert long.bits[128:144] == bit_string("0000 0101 1100 1111")
    assert short.bits[:56] == [0] * 56
    assert short.bits[56:72] == bit_string("1111 0011 1010 0000")
    assert (long.header_start, short.header_start) == (144, 72)


def test_scrambler_seeds():
    assert dsss.LONG_SEED == (1, 1, 0, 1, 1, 0, 0)
    assert dsss.SHORT_SEED == (0, 0, 1, 1, 0, 1, 1)
    for seed, sync in ((dsss.LONG_SEED, [1] * 128), (dsss.SHORT_SEED, [0] * 56)):
        scrambled = dsss.scramble(sync, seed)
        assert scrambled != sync
        assert dsss.descramble(scrambled)[0][7:] == sync[7:]


def test_no_short_preamble_at_1_mbps():
    with pytest.raises(ValueError):
        dsss.plcp_bits(bytes(4), 1, True)


# CHIP LEVEL ROUND TRIP

@pytest.mark.parametrize("rate, short", every_rate_and_preamble())
def test_round_trip(rate, short):
    generator = np.random.default_rng(int(rate * 10) + short)
    for octets in (1, 2, 3, 4, 11, 12, 13, 47, 100):
        psdu = bytes(generator.integers(0, 256, octets).tolist())
        chips = dsss.packet_chips(psdu, rate, short)
        assert len(chips) == dsss.packet_chip_count(octets, rate, short)
        assert np.allclose(np.abs(chips), 1)
        reception = dsss.receive(np.concatenate([np.zeros(33), chips, np.zeros(20)]), start=33)
        assert reception is not None
        assert reception.crc_good
        assert reception.short_preamble == short
        assert reception.rate_mbps == rate
        assert reception.psdu == psdu
        assert reception.end_chip == 33 + len(chips)


def test_receiver_rejects_corrupted_header():
    psdu = bytes(range(20))
    chips = dsss.packet_chips(psdu, 11, False)
    header_chip = 144 * 11
    chips[header_chip + 20 * 11:header_chip + 21 * 11] *= -1
    reception = dsss.receive(chips)
    assert not reception.crc_good
    assert reception.psdu is None
    words = chunks.received_chunks(0, reception.header, reception.crc_good,
                                   reception.short_preamble, reception.psdu)
    assert [chunks.fields(word)[1] for word in words] == [0, 0, 2]
    assert chunks.fields(words[-1])[2] == [0x0C]


def test_receiver_drops_a_cut_psdu():
    chips = dsss.packet_chips(bytes(range(30)), 5.5, True)
    reception = dsss.receive(chips[:-16])
    assert reception.crc_good
    assert reception.psdu is None
    assert dsss.receive(chips[:900]) is None


def test_receiver_finds_nothing_in_noise():
    generator = np.random.default_rng(9)
    noise = generator.standard_normal(3000) + 1j * generator.standard_normal(3000)
    assert dsss.receive(noise) is None


# CHUNKS

def test_chunk_words():
    words = chunks.packet_chunks(5, bytes(range(1, 8)), 11, True)
    assert words == [0x536E8406, 0x51000000, 0x57010203, 0x57040506, 0x55070000, 0x591D0000]


def test_chunk_status_byte():
    assert chunks.status_byte(1, False) == 0x01
    assert chunks.status_byte(2, True) == 0x15
    assert chunks.status_byte(5.5, False) == 0x09
    assert chunks.status_byte(11, True, crc_good=False) == 0x1C
    assert chunks.status_byte(11, False, truncated=True) == 0x0F


@pytest.mark.parametrize("octets", range(1, 10))
def test_payload_chunk_counts(octets):
    psdu = bytes(range(100, 100 + octets))
    words = chunks.packet_chunks(12, psdu, 2, False)
    assert len(words) == 3 + -(-octets // 3)
    header_one, header_two = (chunks.fields(word) for word in words[:2])
    header = dsss.header_fields(octets, 2)
    assert header_one == (12, 0, [0x14, header.service, header.length & 0xFF])
    assert header_two == (12, 0, [header.length >> 8])
    payload = []
    for word in words[2:-1]:
        bin_number, kind, data = chunks.fields(word)
        assert (bin_number, kind) == (12, 1)
        assert word & (0xFFFFFF >> (8 * len(data))) == 0
        payload.extend(data)
    assert bytes(payload) == psdu
    assert chunks.fields(words[-1]) == (12, 2, [0x05])


# ADC STREAM

def lowpass(cutoff_hz, taps=129):
    index = np.arange(taps) - (taps - 1) / 2
    response = np.sinc(2 * cutoff_hz / band.SAMPLE_RATE * index) * np.hamming(taps)
    return response / response.sum()


def chips_from_adc(samples, placement):
    """Chips of one placed packet, taken at ideal timing from the ADC samples."""
    packet = placement.packet
    frequency = band.channel_frequency(packet.channel) + packet.offset_hz
    first = max(placement.first_word - 200, 0)
    last = min(placement.last_word + 200, len(samples))
    index = np.arange(first, last)
    baseband = samples[first:last] * np.exp(
        -1j * (2 * np.pi * frequency * index / band.SAMPLE_RATE + placement.phase))
    baseband = np.convolve(baseband, lowpass(9e6), mode="same")
    centres = (placement.edge + (np.arange(packet.chip_count) + 0.5) / dsss.CHIP_RATE)
    centres = centres * band.SAMPLE_RATE
    return (np.interp(centres, index, baseband.real)
            + 1j * np.interp(centres, index, baseband.imag))


def received_words(samples, placement):
    reception = dsss.receive(chips_from_adc(samples, placement))
    assert reception is not None
    return chunks.received_chunks(placement.packet.bin, reception.header, reception.crc_good,
                                  reception.short_preamble, reception.psdu)


def test_adc_round_trip_every_rate():
    generator = np.random.default_rng(12)
    packets = []
    for index, (rate, short) in enumerate(every_rate_and_preamble()):
        psdu = bytes(generator.integers(0, 256, 12).tolist())
        channel = (1, 6, 11)[index % 3]
        offset = float(generator.uniform(-band.MAX_OFFSET_HZ, band.MAX_OFFSET_HZ))
        packets.append(band.Packet(channel, 5 + 320 * (index // 3), psdu, rate, short, offset))
    words = band.compose(packets, 80 * 1000, seed=3, snr_db=15)
    samples = band.unpack(words)
    for placement in band.place(packets, 3):
        packet = placement.packet
        assert received_words(samples, placement) == chunks.packet_chunks(
            packet.bin, packet.psdu, packet.rate_mbps, packet.short_preamble)


def test_lone_channel_level():
    packet = band.Packet(13, 5, bytes(range(40)), 11, True)
    samples = band.unpack(band.compose([packet], 80 * 150, seed=1))
    placement = band.place([packet], 1)[0]
    on_air = samples[placement.first_word:placement.last_word + 1]
    rms = np.sqrt(np.mean(np.abs(on_air) ** 2))
    assert abs(rms - band.FULL_SCALE / 4) < 0.05 * band.FULL_SCALE / 4


def test_adc_word_packing():
    words = band.quantize(np.array([127 - 127j, -1 + 1j, 0.4 - 0.4j]))
    assert list(words) == [0x7F81, 0xFF01, 0x0000]
    assert list(band.unpack(words)) == [127 - 127j, -1 + 1j, 0]
    assert list(band.quantize(np.array([254 - 2j, 10j]))) == [0x7FFF, 0x0005]


def test_nearby_channels_may_not_overlap():
    packets = [band.Packet(3, 5, bytes(10), 11, True), band.Packet(7, 50, bytes(10), 11, True)]
    with pytest.raises(ValueError):
        band.compose(packets, 80 * 300, seed=1)
    packets[1] = band.Packet(8, 50, bytes(10), 11, True)
    band.compose(packets, 80 * 300, seed=1)


# ADC WORD FORMAT

def test_offset_binary_correction():
    values = np.arange(-128, 128)
    words = channelizer.pack_words(values, values[::-1])
    offset = ((values + 128) << 8) | (values[::-1] + 128)
    assert list(channelizer.format_words(words, offset_binary=True)) == list(offset)
    for offset_binary, swapped in ((True, False), (False, True), (True, True)):
        delivered = channelizer.format_words(words, offset_binary, swapped)
        assert list(channelizer.format_words(delivered, offset_binary, swapped)) == list(words)


# Swapping I and Q gives j times the conjugate. Every bin k of the swapped stream then shows in bin
# (12 - k) mod 16 with the same magnitude, and a tone 1 MHz above the centre of bin b turns by -18
# degrees a block in the mirrored bin where it turned by +18 degrees in bin b.
def test_swapped_iq_mirrors_every_bin():
    index = np.arange(800)
    step = 2 * np.pi * 1e6 * channelizer.DECIMATION / band.SAMPLE_RATE
    mirror = [(12 - k) % 16 for k in range(channelizer.BINS)]
    for bin_number in range(channelizer.BINS):
        frequency = channelizer.bin_frequency(bin_number) + 1e6
        tone = 60 * np.exp(2j * np.pi * frequency * index / band.SAMPLE_RATE)
        words = channelizer.pack_words(np.round(tone.real), np.round(tone.imag))
        swapped = channelizer.format_words(words, swapped=True)
        assert np.array_equal(band.unpack(swapped), 1j * np.conj(band.unpack(words)))

        plain_i, plain_q = channelizer.channelize(words, taps=3)
        plain = plain_i + 1j * plain_q
        mirrored_i, mirrored_q = channelizer.channelize(swapped, taps=3)
        mirrored = mirrored_i + 1j * mirrored_q
        assert np.abs(np.abs(mirrored[:, mirror]) - np.abs(plain)).max() <= 1.5

        tone_bin = plain[:, bin_number]
        tone_mirror = mirrored[:, mirror[bin_number]]
        assert np.std(np.angle(tone_mirror * tone_bin)) < 0.01
        turn = np.angle(np.sum(tone_bin[1:] * np.conj(tone_bin[:-1])))
        turn_mirror = np.angle(np.sum(tone_mirror[1:] * np.conj(tone_mirror[:-1])))
        assert abs(turn - step) < 0.01 and abs(turn_mirror + step) < 0.01, bin_number


# PREAMBLE DETECTOR AND SFD SEARCH

# A bin passes about a fifth of the band's noise, so the SNR in a bin is 6.9 dB above the SNR
# over the 80 MHz that band.analog() takes.
BIN_SNR_GAIN_DB = 6.9


def air_bins(parts, duration_words, seed, bin_snr_db):
    """Bins of ADC words that carry placed packets at a lone channel's level, with noise.

    `parts` holds (placement, words) pairs. A packet is cut `words` words after its first one,
    or sent whole where that is None.
    """
    signal = np.zeros(duration_words, dtype=complex)
    for placement, words in parts:
        start, baseband = band.packet_signal(placement)
        if words is not None:
            baseband = baseband[:placement.first_word + words - start]
        signal[start:start + len(baseband)] += (
            band.LONE_RMS * baseband * band.carrier(placement, start, len(baseband)))
    generator = np.random.default_rng([seed, 2])
    noise_rms = band.LONE_RMS * 10 ** (-(bin_snr_db - BIN_SNR_GAIN_DB) / 20)
    signal += noise_rms / np.sqrt(2) * (generator.standard_normal(duration_words)
                                        + 1j * generator.standard_normal(duration_words))
    return channelizer.channelize(band.quantize(signal), receiver.TAPS)


def sign_mismatches(values):
    """Signs that differ from the template, in the 20 samples up to each sample from 19 on."""
    template = np.array([(ref.TEMPLATE_BITS >> position) & 1 for position in range(ref.WINDOW)])
    signs = (np.asarray(values) < 0).astype(np.int64)
    return (np.lib.stride_tricks.sliding_window_view(signs, ref.WINDOW) ^ template).sum(axis=1)


def detector_scores(samples_i, samples_q):
    """Scores of the pairs (I, Q) and (I + Q, I - Q) at each sample from sample 19 on."""
    samples_i = np.asarray(samples_i, dtype=np.int64)
    samples_q = np.asarray(samples_q, dtype=np.int64)
    rails = np.abs(sign_mismatches(samples_i) - 10) + np.abs(sign_mismatches(samples_q) - 10)
    diagonals = (np.abs(sign_mismatches(samples_i + samples_q) - 10)
                 + np.abs(sign_mismatches(samples_i - samples_q) - 10))
    return rails, diagonals


def windows_of(values):
    """Whole windows of per-sample values that start at sample 19, as a fresh context's.

    The first window is samples 20 to 39.
    """
    count = (len(values) - 1) // ref.WINDOW
    return values[1:1 + count * ref.WINDOW].reshape(count, ref.WINDOW)


def test_detector_scores_follow_the_model():
    bins_i, bins_q = air_bins([], 80 * 200, 4, 20.0)
    samples_i, samples_q = bins_i[:, 3].tolist(), bins_q[:, 3].tolist()
    rails, diagonals = detector_scores(samples_i, samples_q)
    detector = ref.Detector()
    for n, (value_i, value_q) in enumerate(zip(samples_i, samples_q)):
        detector.signs_i = ref.shift_sign(detector.signs_i, value_i)
        detector.signs_q = ref.shift_sign(detector.signs_q, value_q)
        detector.signs_sum = ref.shift_sign(detector.signs_sum, value_i + value_q)
        detector.signs_difference = ref.shift_sign(detector.signs_difference, value_i - value_q)
        if n >= ref.WINDOW - 1:
            metric = ref.window_metric(detector.signs_i, detector.signs_q, detector.signs_sum,
                                       detector.signs_difference)
            assert metric == max(rails[n - 19], diagonals[n - 19]), n


# A 5.5 Mb/s short preamble packet with no carrier offset, at 20 dB in its bin, at 32 carrier
# phases. The window peaks during SYNC are the figures given with DETECT's reset value.
PHASE_STEPS = 32
PREAMBLE_PEAK_MEAN = 18.5
PREAMBLE_PEAK_LEAST = 14


def test_preamble_found_at_every_carrier_phase():
    peaks = []
    rail_peaks = []
    for step in range(PHASE_STEPS):
        packet = band.Packet(2, 5.0, bytes(range(4)), 5.5, True)
        placement = dataclasses.replace(band.place([packet], step)[0],
                                        phase=2 * np.pi * step / PHASE_STEPS)
        bins_i, bins_q = air_bins([(placement, None)], placement.last_word + 800, step, 20.0)
        samples_i, samples_q = bins_i[:, packet.bin], bins_q[:, packet.bin]

        receptions = receiver.receive_bin(samples_i, samples_q, packet.bin)
        expected = chunks.packet_chunks(packet.bin, packet.psdu, packet.rate_mbps, True)
        assert [reception.chunks for reception in receptions] == [expected], step

        # whole windows within SYNC
        start = (placement.first_word // channelizer.DECIMATION
                 - channelizer.DECIMATION * receiver.TAPS)
        first = start // ref.WINDOW
        last = (start + dsss.SHORT_SYNC_BITS * ref.WINDOW) // ref.WINDOW - 2
        rails, diagonals = detector_scores(samples_i, samples_q)
        peaks.extend(windows_of(np.maximum(rails, diagonals)).max(axis=1)[first:last])
        rail_peaks.extend(windows_of(rails).max(axis=1)[first:last])

    assert np.mean(peaks) >= PREAMBLE_PEAK_MEAN and min(peaks) >= PREAMBLE_PEAK_LEAST
    # The I and Q pair alone falls below DETECT at some of these phases
    assert min(rail_peaks) < ref.DETECT_RESET


# Every bin of 20 ms of ADC noise, 6.4 million samples, gives the figures stated with DETECT's
# reset value. A false lock needs three centred windows in a row whose peaks reach DETECT and
# stay in step, which is too rare to count here. Its rate is estimated from the share of such
# windows and the share of pairs of them in step, with the windows taken as independent. That
# estimate is checked against the locks counted at a lower threshold.
NOISE_WORDS = 80 * 20000
NOISE_MEAN = (4.3, 4.5)
NOISE_SAMPLES = (1 / 1150, 1 / 900)        # share of samples that reach DETECT's reset value
NOISE_WINDOWS = (1 / 58, 1 / 46)           # share of windows whose peak reaches it
NOISE_LOCKS = (1e-7, 3e-7)                 # estimated false locks a window
COUNTED_THRESHOLD = 10


def window_counts(peaks, positions, skews, threshold):
    """Locks that the detector makes on these windows, centred windows whose peaks reach
    `threshold`, pairs of such windows in a row, and the pairs whose peaks are in step."""
    tall = (peaks >= threshold) & (np.abs(skews - ref.SKEW_CENTRE) <= ref.SKEW_MARGIN)
    steps = (positions[1:] - positions[:-1]) % ref.WINDOW
    steady = (steps <= 1) | (steps == ref.WINDOW - 1)
    pairs = tall[1:] & tall[:-1]
    run = 0
    locks = 0
    for index in range(1, len(peaks)):
        if not tall[index]:
            run = 0
        elif steady[index - 1]:
            run = min(run + 1, ref.DETECT_RUN)
        else:
            run = 1
        if run == ref.DETECT_RUN:
            locks += 1
            run = 0
    return np.array([locks, tall.sum(), pairs.sum(), (pairs & steady).sum()])


def test_detector_false_locks_on_noise():
    generator = np.random.default_rng(31)
    noise = np.clip(np.round(8 * generator.standard_normal((2, NOISE_WORDS))), -128, 127)
    words = channelizer.pack_words(noise[0].astype(np.int64), noise[1].astype(np.int64))
    bins_i, bins_q = channelizer.channelize(words, receiver.TAPS)
    metric_sum = samples = high_samples = windows = high_windows = 0
    counted = np.zeros(4)
    detected = np.zeros(4)
    for bin_number in range(channelizer.BINS):
        samples_i, samples_q = bins_i[:, bin_number], bins_q[:, bin_number]
        rails, diagonals = detector_scores(samples_i, samples_q)
        metric = np.maximum(rails, diagonals)
        metric_sum += metric.sum()
        samples += len(metric)
        high_samples += (metric >= ref.DETECT_RESET).sum()

        peaks = windows_of(metric).max(axis=1)
        positions = windows_of(metric).argmax(axis=1)
        signs_i = samples_i < 0
        signs_q = samples_q < 0
        turns = (signs_q[1:] == signs_i[:-1]).astype(int) + (signs_i[1:] != signs_q[:-1])
        skews = windows_of(turns[18:]).sum(axis=1)
        windows += len(peaks)
        high_windows += (peaks >= ref.DETECT_RESET).sum()
        counted += window_counts(peaks, positions, skews, COUNTED_THRESHOLD)
        detected += window_counts(peaks, positions, skews, ref.DETECT_RESET)

    assert NOISE_MEAN[0] <= metric_sum / samples <= NOISE_MEAN[1]
    assert NOISE_SAMPLES[0] <= high_samples / samples <= NOISE_SAMPLES[1]
    assert NOISE_WINDOWS[0] <= high_windows / windows <= NOISE_WINDOWS[1]

    # Pairs in step are taken from the lower threshold, where there are enough of them
    steady = counted[3] / counted[2]

    def lock_rate(tall_windows):
        return (tall_windows / windows) ** ref.DETECT_RUN * steady ** (ref.DETECT_RUN - 1)

    assert 0.6 < counted[0] / (lock_rate(counted[1]) * windows) < 1.6
    assert NOISE_LOCKS[0] <= lock_rate(detected[1]) <= NOISE_LOCKS[1]


# A cut preamble, which the context locks on and loses, then a whole packet on the same bin. A
# search count left from the first lock would time out during the second packet's SYNC, and the
# search that follows would not gather 16 bits before its SFD ends.
def test_search_count_starts_at_every_lock():
    for seed in range(4):
        cut = band.Packet(3, 5.0, bytes(4), 1, False)
        whole = band.Packet(3, 57.0, bytes(range(7)), 1, False)
        placements = band.place([cut, whole], seed)
        bins_i, bins_q = air_bins([(placements[0], 80 * 12), (placements[1], None)],
                                  placements[1].last_word + 800, seed, 20.0)
        receptions = receiver.receive_bin(bins_i[:, whole.bin], bins_q[:, whole.bin], whole.bin)
        expected = chunks.packet_chunks(whole.bin, whole.psdu, whole.rate_mbps, False)
        assert [reception.chunks for reception in receptions] == [expected], seed


# COMMITTED CASES

def read_packets(path):
    lines = path.read_text().splitlines()
    assert lines[0] == cases.TITLE
    packets = []
    position = 1
    while position < len(lines):
        keyword, bin_number, first, last, count = lines[position].split()
        assert keyword == "packet"
        words = [int(line, 16) for line in lines[position + 1:position + 1 + int(count)]]
        assert all(len(line) == 8 for line in lines[position + 1:position + 1 + int(count)])
        packets.append((int(bin_number), int(first), int(last), words))
        position += 1 + int(count)
    return packets


@pytest.mark.parametrize("builder", cases.CASE_BUILDERS, ids=lambda builder: builder.__name__)
def test_case_decodes(builder):
    case = builder()
    folder = ROOT / "tests" / "cases" / case.name
    lines = (folder / "adc.hex").read_text().split()
    assert all(len(line) == 4 for line in lines)
    samples = band.unpack(np.array([int(line, 16) for line in lines]))
    assert len(samples) == case.duration_words
    listed = read_packets(folder / "packets.txt")
    placements = band.place(case.packets, case.seed)
    assert len(listed) == len(placements)
    by_start = {(placement.packet.bin, placement.first_word): placement
                for placement in placements}
    damaged = 0
    for bin_number, first, last, words in listed:
        placement = by_start[(bin_number, first)]
        assert placement.last_word == last
        if not case.decoded:
            assert received_words(samples, placement) == words
            continue
        packet = placement.packet
        sent = chunks.packet_chunks(packet.bin, packet.psdu, packet.rate_mbps, packet.short_preamble)
        assert words[:2] == sent[:2] and len(words) == len(sent)
        damaged += words != sent
    # Below the sensitivity limit some payloads must carry byte errors, or the case tests nothing
    assert damaged > 0 or not case.decoded


# A tone at the centre of each channel, given its phase at word 0 of a case, reaches its bin at
# the phase that the carrier phase case counts with.
def test_detector_rotation_follows_the_channelizer():
    index = np.arange(80 * 50)
    for bin_number in range(13):
        channel = bin_number + 1
        phase = 0.3 + 0.4 * bin_number
        tone = 40 * np.exp(1j * (2 * np.pi * band.channel_frequency(channel) * index / band.SAMPLE_RATE + phase))
        words = np.concatenate([np.zeros(cases.BENCH_LEAD_WORDS, dtype=np.uint16), band.quantize(tone)])
        bins_i, bins_q = channelizer.channelize(words, receiver.TAPS)
        samples = bins_i[100:, bin_number] + 1j * bins_q[100:, bin_number]
        error = np.angle(np.mean(samples) * np.exp(-1j * (phase + cases.detector_rotation(bin_number))))
        assert abs(np.degrees(error)) < 1.0, bin_number


def carrier_phases(case):
    """Carrier phase at the detector of each packet, in degrees, with its partition."""
    rows = []
    for placement in band.place(case.packets, case.seed):
        degrees = np.degrees(placement.phase + cases.detector_rotation(placement.packet.bin)) % 360
        rows.append((round(degrees, 6) % 360, placement.packet.bin // 4))
    return rows


def test_carrier_phase_case_covers_the_circle():
    case = cases.carrier_phase_case()
    assert all(packet.offset_hz == 0 for packet in case.packets)
    assert case.duration_words < 80 * 700
    rows = carrier_phases(case)
    phases = sorted({degrees for degrees, _ in rows})
    steps = np.diff(phases + [phases[0] + 360])
    assert max(steps) <= 22.5 + 1e-6
    assert set(45.0 * k for k in range(8)) <= set(phases)
    for partition in range(4):
        own = [degrees for degrees, number in rows if number == partition]
        assert any(degrees % 90 == 0 for degrees in own), partition
        assert any(degrees % 90 == 45 for degrees in own), partition


# With one sign pair alone, the model's detector misses a packet of the case in every partition,
# and with both it misses none.
@pytest.mark.parametrize("pair", ["both", "rails", "diagonals"])
def test_carrier_phase_case_needs_both_pairs(pair, monkeypatch):
    if pair == "rails":
        monkeypatch.setattr(ref, "window_metric", lambda one, other, total, difference: ref.pair_score(one, other))
    if pair == "diagonals":
        monkeypatch.setattr(ref, "window_metric", lambda one, other, total, difference: ref.pair_score(total, difference))
    case = cases.carrier_phase_case()
    words = cases.compose(case)
    received = {}
    for reception in receiver.receive(words, cases.BENCH_LEAD_WORDS):
        received.setdefault(reception.bin, []).append(reception.chunks)
    missed = set()
    for index, placement in enumerate(band.place(case.packets, case.seed)):
        if cases.expected_chunks(case, index) not in received.get(placement.packet.bin, []):
            missed.add(placement.packet.bin // 4)
    assert missed == (set() if pair == "both" else {0, 1, 2, 3})


def test_cases_writes_only_named_cases():
    with pytest.raises(SystemExit):
        cases.main(["--case", "no_such_case"])
    with pytest.raises(SystemExit):
        cases.main(["--check", "--case", "carrier_phase"])


def test_cases_check_passes():
    result = subprocess.run([sys.executable, "-m", "model.cases", "--check"], cwd=ROOT,
                            capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "cases match" in result.stdout


def test_cases_check_fails_on_a_listed_file_that_matches():
    result = subprocess.run([sys.executable, "-m", "model.cases", "--check", "--known", "stop/adc.hex"],
                            cwd=ROOT, capture_output=True, text=True, timeout=120)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "listed but matches: tests/cases/stop/adc.hex" in result.stdout


def test_cases_check_sees_a_changed_word(tmp_path):
    copy = tmp_path / "cases"
    shutil.copytree(ROOT / "tests" / "cases", copy)
    hex_file = copy / "stop" / "adc.hex"
    lines = hex_file.read_text().splitlines()
    lines[1000] = f"{int(lines[1000], 16) ^ 0x0100:04x}"
    hex_file.write_text("\n".join(lines) + "\n")
    (copy / "rates" / "packets.txt").unlink()
    changed = cases.differences(ROOT / "tests" / "cases", copy)
    assert [str(name) for name in changed] == ["rates/packets.txt", "stop/adc.hex"]


# MODEL INDEPENDENCE

def model_files():
    return sorted((ROOT / "model").rglob("*.py"))


def test_model_leaves_sys_path_alone():
    found = []
    for path in model_files():
        for node in ast.walk(ast.parse(path.read_text(), str(path))):
            if (isinstance(node, ast.Attribute) and node.attr == "path"
                    and isinstance(node.value, ast.Name) and node.value.id == "sys"):
                found.append(f"{path.relative_to(ROOT)}:{node.lineno} uses sys.path")
            if isinstance(node, ast.Import):
                names = [alias.name for alias in node.names]
            elif isinstance(node, ast.ImportFrom):
                names = [node.module or ""]
            else:
                continue
            if any(name.split(".")[0] == "tests" for name in names):
                found.append(f"{path.relative_to(ROOT)}:{node.lineno} imports from tests")
    assert not found, "\n".join(found)


def test_model_loads_no_test_code():
    # Import every model module in a fresh interpreter, so that modules the tests have
    # loaded already cannot hide an import that resolves under tests/.
    names = [".".join(path.relative_to(ROOT).with_suffix("").parts).removesuffix(".__init__")
             for path in model_files()]
    probe = ("import importlib, sys\n"
             f"for name in {names!r}:\n"
             "    importlib.import_module(name)\n"
             "for module in list(sys.modules.values()):\n"
             "    print(getattr(module, '__file__', None) or '')\n")
    result = subprocess.run([sys.executable, "-c", probe], cwd=ROOT, capture_output=True,
                            text=True, timeout=120)
    assert result.returncode == 0, result.stderr
    loaded = [line for line in result.stdout.splitlines()
              if line and Path(line).resolve().is_relative_to(ROOT / "tests")]
    assert not loaded, "model loads test code: " + ", ".join(loaded)
