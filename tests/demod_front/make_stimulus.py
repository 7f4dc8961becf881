import argparse
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))
sys.path.insert(0, str(Path(__file__).resolve().parent))

import bins                              # noqa: E402
from model import band, cases, channelizer  # noqa: E402
from model import demod_reference as ref  # noqa: E402
from model.back_end import BackEnd        # noqa: E402

RATE_CODES = {1: 0, 2: 1, 5.5: 2, 11: 3}


@dataclass
class Case:
    seed: int
    plan: object               # (channel, rate, short, (shortest, longest)) in order, or a case
                               # builder of the band model
    bins: tuple                # bin of each context
    level_db: float
    flush_fraction: float = -1.0   # flush this far into the first packet of context 0
    disable: tuple = ()            # context disabled from one block to another
    skip_words: int = 0            # ADC words dropped ahead of the first block


CASES = {
    # Every rate with both preambles. Channels 1, 6 and 11 share air time;
    # channel 4 waits for 1 and 6 to be quiet.
    "rates": Case(11, [(1, 1, False, (16, 25)), (6, 2, False, (20, 30)), (11, 5.5, False, (30, 40)),
                       (4, 11, False, (40, 60)), (1, 11, True, (40, 60)), (6, 5.5, True, (30, 40)),
                       (11, 2, True, (20, 30)), (4, 1, False, (10, 16))],
                  (0, 5, 10, 3), -3.0),
    # A flush while three contexts are inside packets, then traffic again;
    # context 2 is disabled in the middle of a packet and enabled for the next.
    "flush": Case(12, [(1, 2, False, (30, 40)), (6, 11, True, (150, 200)), (11, 5.5, True, (60, 80)),
                       (1, 11, True, (30, 40)), (6, 1, False, (10, 16)), (11, 2, True, (20, 30)),
                       (11, 11, False, (20, 30))],
                  (0, 5, 10, 3), -9.0, 0.4, (2, 5000, 5600)),
    # Four contexts at 11 Mb/s at once; context 3 sees the same bin as
    # context 0, so their symbols end in the same cycles.
    "shared": Case(13, [(1, 11, True, (100, 120)), (6, 11, True, (100, 120)), (11, 11, True, (100, 120)),
                        (1, 5.5, False, (60, 80)), (6, 11, False, (80, 100)), (11, 5.5, True, (60, 80))],
                   (0, 5, 10, 0), -6.0),
    # The router's reset table: neighbouring channels one after another, each
    # showing in the bins 5 and 10 MHz away.
    "adjacent": Case(14, [(5, 2, False, (16, 25)), (6, 11, True, (40, 60)), (7, 5.5, False, (30, 40)),
                          (8, 1, False, (10, 16)), (6, 2, True, (20, 30))],
                     (4, 5, 6, 7), -15.0),
    # The project's own cases, as the chip's testbench plays them: every rate
    # without noise, and all 13 channels busy at 20 dB over the band.
    "project_rates": Case(0, cases.rates_case, (0, 6, 11, 12), 0.0),
    "project_workload": Case(0, cases.workload_case, (0, 5, 10, 3), 0.0),
    # The rates case on partition 1 of the reset routing, with the blocks one
    # ADC word later: channel 7 shows in the bins of channels 6 and 8, and at
    # this block phase its preamble once locked both.
    "project_rates_partition": Case(0, cases.rates_case, (4, 5, 6, 7), 0.0, skip_words=1),
}


def placed(case):
    if callable(case.plan):
        shared = case.plan()
        return shared.packets, band.place(shared.packets, shared.seed)
    packets = bins.schedule(case.plan, case.seed)
    return packets, band.place(packets, case.seed)


def channelized(case, packets):
    if callable(case.plan):
        shared = case.plan()
        words = band.compose(shared.packets, shared.duration_words, shared.seed, shared.snr_db)
        return channelizer.channelize(words[case.skip_words:], bins.TAPS)
    return bins.band_bins(packets, case.seed, 20.0, case.level_db)


def to_block(word, skip_words=0):
    """Bin sample of ADC word `word`: four words a block, after the refill."""
    return (word - skip_words) // 4 - 4 * bins.TAPS


def run_model(streams, blocks, flush_block, disable):
    """Symbols of each context, tagged with the context's epoch.

    A context's epoch counts the flushes and the times it was disabled.
    """
    front = ref.DemodFront()
    backs = [BackEnd() for _ in range(4)]
    symbols = [[] for _ in range(4)]
    epochs = [0] * 4
    for block in range(blocks):
        if block == flush_block:
            front.flush()
            for context in range(4):
                backs[context].reset()
                epochs[context] += 1
        if disable and block == disable[1]:
            front.enable(disable[0], False)
            backs[disable[0]].reset()
            epochs[disable[0]] += 1
        if disable and block == disable[2]:
            front.enable(disable[0], True)
        for context in range(4):
            i, q = streams[context]
            for symbol in front.sample(context, int(i[block]), int(q[block])):
                symbols[context].append((epochs[context], symbol.bits, symbol.count))
                mode = backs[context].symbol(symbol.bits, symbol.count)
                if mode is not None:
                    front.mode_write(context, mode)
    return symbols, [back.packets for back in backs]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("folder", type=Path)
    args = parser.parse_args()

    case = CASES[args.case]
    packets, placements = placed(case)
    bins_i, bins_q = channelized(case, packets)
    streams = [(bins_i[:, b], bins_q[:, b]) for b in case.bins]
    blocks = bins_i.shape[0]

    flush_block = -1
    if case.flush_fraction >= 0:
        first = next(p for p in placements if p.packet.bin == case.bins[0])
        flush_block = to_block(int(first.first_word + case.flush_fraction
                                   * (first.last_word - first.first_word)))
    symbols, decoded = run_model(streams, blocks, flush_block, case.disable)
    args.folder.mkdir(parents=True, exist_ok=True)

    # one block a line: I and Q of contexts 0 to 3, 12 bits each
    with open(args.folder / "blocks.hex", "w") as out:
        for block in range(blocks):
            words = [f"{int(streams[c][0][block]) & 0xFFF:03x}{int(streams[c][1][block]) & 0xFFF:03x}"
                     for c in range(4)]
            out.write(" ".join(words) + "\n")

    with open(args.folder / "symbols.txt", "w") as out:
        for context in range(4):
            for epoch, bits_value, count in symbols[context]:
                out.write(f"{context} {epoch} {bits_value} {count}\n")

    # A packet is cut where the flush falls within it or its preamble's lead.
    sent = [0] * 4
    with open(args.folder / "packets.txt", "w") as out:
        for placement in sorted(placements, key=lambda item: item.first_word):
            packet = placement.packet
            for context, bin_index in enumerate(case.bins):
                if packet.bin != bin_index:
                    continue
                start = to_block(placement.first_word, case.skip_words)
                end = to_block(placement.last_word, case.skip_words)
                cut = int(flush_block >= 0 and start - 100 <= flush_block <= end + 100)
                if case.disable and context == case.disable[0]:
                    cut |= int(start - 100 <= case.disable[2] and case.disable[1] <= end + 100)
                out.write(f"{context} {RATE_CODES[packet.rate_mbps]} {int(packet.short_preamble)} "
                          f"{cut} {len(packet.psdu)} {packet.psdu.hex()}\n")
                sent[context] += 1

    with open(args.folder / "case.txt", "w") as out:
        disable = case.disable or (-1, -1, -1)
        out.write(f"{blocks} {flush_block} {disable[0]} {disable[1]} {disable[2]}\n")

    for context in range(4):
        got = [p for p in decoded[context] if p["psdu"] is not None]
        print(f"model context {context} (bin {case.bins[context]}): {len(symbols[context])} symbols, "
              f"{len(got)} packets decoded of {sent[context]} sent")
    return 0


if __name__ == "__main__":
    sys.exit(main())
