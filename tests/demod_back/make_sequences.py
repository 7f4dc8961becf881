import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import band, channelizer, chunks, dsss  # noqa: E402

TAPS = 3
WORDS_PER_US = 80
TAIL_US = 20.0
REFILL_WORDS = 16 * TAPS         # words of the blocks discarded after a restart
QUIET_BINS = (9, 10, 11)         # noise alone in every sequence here
CONFIG_INDEX = 0


@dataclass
class Sent:
    channel: int
    start_us: float
    rate: float
    short: bool
    length: int                  # PSDU bytes
    amplitude: float             # complex RMS on the air, in ADC steps
    offset_hz: float = 0.0
    phase_degrees: float = 0.0   # carrier phase at ADC word 0
    crc_bit: int = -1            # bit of the CRC field inverted on the air, bit 15 going first
    searched: bool = True        # CONFIG enables the search for its preamble


@dataclass
class Sequence:
    seed: int
    context: int
    packets: list
    noise_rms: float = 1.0                       # complex RMS, in ADC steps
    reset_us: float = -1.0                       # adc reset: a flush, then a channelizer restart
    writes: list = field(default_factory=list)   # (air time in us, register, value)


def airtime_us(packet):
    return dsss.packet_chip_count(packet.length, packet.rate, packet.short) / dsss.CHIP_RATE * 1e6


def phase_sweep():
    """Sixteen 5.5 Mb/s packets whose carrier phases step by 22.5 degrees, 20 us apart.

    Bin 1 turns every carrier by a further 22.5 degrees, so steps 3, 7, 11 and
    15 put the whole preamble on one rail of the bin.
    """
    packets = []
    start = 41.39
    for step in range(16):
        packet = Sent(2, start, 5.5, True, 4, 25.0, 0.0, 22.5 * step)
        packets.append(packet)
        start += airtime_us(packet) + 20.0
    return packets


SEQUENCES = {
    # A header that fails its CRC, then a clean packet on the same bin
    "sfd_count": Sequence(31, 2, [Sent(3, 28.7, 2, False, 4, 29.0, -10e3, 40.0, crc_bit=0),
                                  Sent(3, 261.7, 1, False, 7, 21.0, 11.6e3, 200.0)]),
    # An adc reset 18 us after a header, then a clean packet 60 us after the first one ends
    "sfd_count_flush": Sequence(32, 3, [Sent(4, 28.7, 1, False, 23, 27.0, 8e3, 120.0),
                                        Sent(4, 464.7, 2, False, 8, 23.0, -15e3, 300.0)],
                                reset_us=28.7 + 192.0 + 18.0),
    # Both searches off for a short-preamble packet, on again 50 us after it ends
    "sfd_count_config": Sequence(33, 1, [Sent(2, 28.7, 11, True, 6, 27.0, 5e3, 70.0, searched=False),
                                         Sent(2, 199.1, 2, False, 8, 23.0, -7e3, 250.0)],
                                 writes=[(10.0, CONFIG_INDEX, 0x000F), (179.1, CONFIG_INDEX, 0x003F)]),
    "carrier_phase": Sequence(34, 1, phase_sweep()),
}


def psdu_of(packet, generator):
    return bytes(generator.integers(0, 256, packet.length).tolist())


def packet_chips(packet, psdu):
    """Chips of a PPDU as the model's transmitter sends them, with one CRC bit inverted if asked."""
    plcp = dsss.plcp_bits(psdu, packet.rate, packet.short)
    bits = list(plcp.bits)
    if packet.crc_bit >= 0:
        bits[plcp.header_start + 32 + 15 - packet.crc_bit] ^= 1
    bits = dsss.scramble(bits, dsss.SHORT_SEED if packet.short else dsss.LONG_SEED)
    preamble = bits[:plcp.header_start]
    header = bits[plcp.header_start:plcp.psdu_start]
    data = bits[plcp.psdu_start:]

    quarters = dsss.dbpsk_quarters(preamble, 0)
    if packet.short:
        quarters += dsss.dqpsk_quarters(header, quarters[-1])
    else:
        quarters += dsss.dbpsk_quarters(header, quarters[-1])
    chips = dsss.barker_chips(quarters)
    if plcp.rate_mbps == 1:
        chips += dsss.barker_chips(dsss.dbpsk_quarters(data, quarters[-1]))
    elif plcp.rate_mbps == 2:
        chips += dsss.barker_chips(dsss.dqpsk_quarters(data, quarters[-1]))
    else:
        chips += dsss.cck_chips(data, plcp.rate_mbps, quarters[-1])[0]
    return np.concatenate(chips)


def expected_words(context, packet, psdu):
    if packet.crc_bit < 0:
        return chunks.packet_chunks(context, psdu, packet.rate, packet.short)
    header = dsss.header_fields(len(psdu), packet.rate)
    return chunks.received_chunks(context, header, False, packet.short, None)


def air(sequence, psdus):
    """ADC words of a sequence, with its noise."""
    end_us = max(packet.start_us + airtime_us(packet) for packet in sequence.packets) + TAIL_US
    count = int(np.ceil(end_us * WORDS_PER_US / 4)) * 4
    signal = np.zeros(count, dtype=complex)
    for packet, psdu in zip(sequence.packets, psdus):
        chips = packet_chips(packet, psdu)
        edge = packet.start_us * 1e-6
        start, baseband = band.shape(chips, edge)
        first = int(np.ceil(edge * band.SAMPLE_RATE))
        last = first + int(round(len(chips) / dsss.CHIP_RATE * band.SAMPLE_RATE)) - 1
        baseband = baseband / np.sqrt(np.mean(np.abs(baseband[first - start:last - start + 1]) ** 2))
        times = np.arange(start, start + len(baseband)) / band.SAMPLE_RATE
        frequency = band.channel_frequency(packet.channel) + packet.offset_hz
        turn = np.exp(1j * (2 * np.pi * frequency * times + np.radians(packet.phase_degrees)))
        signal[start:start + len(baseband)] += packet.amplitude * baseband * turn
    generator = np.random.default_rng([sequence.seed, 2])
    signal += sequence.noise_rms / np.sqrt(2) * (generator.standard_normal(count)
                                                 + 1j * generator.standard_normal(count))
    in_phase = np.clip(np.round(signal.real), -128, 127).astype(np.int64)
    quadrature = np.clip(np.round(signal.imag), -128, 127).astype(np.int64)
    return channelizer.pack_words(in_phase, quadrature)


def main():
    parser = argparse.ArgumentParser(description="Bin samples of packet sequences for the partition.")
    parser.add_argument("sequence", choices=sorted(SEQUENCES))
    parser.add_argument("folder", type=Path)
    parser.add_argument("--seed", type=int, help="another draw of the noise and the PSDUs")
    arguments = parser.parse_args()

    sequence = SEQUENCES[arguments.sequence]
    if arguments.seed is not None:
        sequence.seed = arguments.seed
    generator = np.random.default_rng([sequence.seed, 1])
    psdus = [psdu_of(packet, generator) for packet in sequence.packets]
    words = air(sequence, psdus)

    # An adc reset restarts the channelizer at the next word, and the blocks
    # of its refill are lost air time.
    reset_word = len(words)
    if sequence.reset_us >= 0:
        reset_word = 4 * int(round(sequence.reset_us * WORDS_PER_US / 4))
    bins_i, bins_q = channelizer.channelize(words[:reset_word], TAPS)
    flush_sample = -1
    if reset_word < len(words):
        flush_sample = len(bins_i)
        after_i, after_q = channelizer.channelize(words[reset_word:], TAPS)
        bins_i = np.concatenate([bins_i, after_i])
        bins_q = np.concatenate([bins_q, after_q])

    def sample_of(time_us):
        word = int(round(time_us * WORDS_PER_US))
        if word < reset_word:
            return (word - REFILL_WORDS) // 4
        return flush_sample + (word - reset_word - REFILL_WORDS) // 4

    bins = list(QUIET_BINS)
    bins.insert(sequence.context, sequence.packets[0].channel - 1)

    folder = arguments.folder
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "blocks.hex", "w") as out:
        for sample in range(len(bins_i)):
            out.write(" ".join(f"{int(bins_i[sample, b]) & 0xFFF:03x}{int(bins_q[sample, b]) & 0xFFF:03x}"
                               for b in bins) + "\n")
    with open(folder / "case.txt", "w") as out:
        out.write(f"{len(bins_i)} {flush_sample} -1 -1 -1\n")
    with open(folder / "writes.txt", "w") as out:
        for time_us, register, value in sequence.writes:
            out.write(f"{sample_of(time_us)} {register} {value:04x}\n")

    # A flush after the header leaves its CRC decision counted
    headers = 0
    fails = 0
    with open(folder / "expected.txt", "w") as out:
        for packet, psdu in zip(sequence.packets, psdus):
            end_us = packet.start_us + airtime_us(packet)
            header_end_us = packet.start_us + (96.0 if packet.short else 192.0)
            cut = packet.start_us <= sequence.reset_us <= end_us
            print(f"bin {packet.channel - 1} context {sequence.context}: {packet.rate} Mb/s "
                  f"{'short' if packet.short else 'long'}, {len(psdu)} bytes, phase "
                  f"{packet.phase_degrees:.1f}, {packet.start_us:.1f} to {end_us:.1f} us "
                  f"(samples {sample_of(packet.start_us)} to {sample_of(end_us)})"
                  + (f", CRC bit {packet.crc_bit} inverted" if packet.crc_bit >= 0 else "")
                  + (", cut" if cut else "") + ("" if packet.searched else ", not searched"))
            if not packet.searched:
                continue
            if not packet.start_us <= sequence.reset_us <= header_end_us + 1.0:
                headers += packet.crc_bit < 0
                fails += packet.crc_bit >= 0
            words_of_packet = expected_words(sequence.context, packet, psdu)
            out.write(f"{sequence.context} {int(cut)} {len(words_of_packet)} "
                      + " ".join(f"{word:08x}" for word in words_of_packet) + "\n")
    with open(folder / "counts.txt", "w") as out:
        out.write(f"{headers} {fails}\n")

    if flush_sample >= 0:
        print(f"flush at sample {flush_sample} ({sequence.reset_us:.1f} us)")
    for time_us, register, value in sequence.writes:
        print(f"register {register} written to {value:04x} at sample {sample_of(time_us)} ({time_us:.1f} us)")
    print(f"{len(bins_i)} samples, {headers} headers to pass and {fails} to fail")
    return 0


if __name__ == "__main__":
    sys.exit(main())
