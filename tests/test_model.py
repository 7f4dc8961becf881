import ast
import shutil
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import band, cases, channelizer, chunks, dsss  # noqa: E402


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


def test_cases_check_passes():
    result = subprocess.run([sys.executable, "-m", "model.cases", "--check"], cwd=ROOT,
                            capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "cases match" in result.stdout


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
