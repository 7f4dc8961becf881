import argparse
import dataclasses
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))
sys.path.insert(0, str(Path(__file__).resolve().parent))

import bins                              # noqa: E402
from model import demod_reference as ref  # noqa: E402
from model.back_end import BackEnd        # noqa: E402

CASES = [(1, False), (2, False), (2, True), (5.5, False), (5.5, True), (11, False), (11, True)]


def run_bin(i, q, front=None):
    """Run one bin through context 0 of the model with a back end behind it."""
    front = front or ref.DemodFront()
    back = BackEnd()
    symbols = []
    for raw_i, raw_q in zip(i, q):
        for symbol in front.sample(0, int(raw_i), int(raw_q)):
            symbols.append(symbol)
            mode = back.symbol(symbol.bits, symbol.count)
            if mode is not None:
                front.mode_write(0, mode)
    return back.packets, symbols


def score(psdu, received):
    """Whether the PSDU came back whole, and its bit errors where its length matched."""
    decoded = 0
    errors = 0
    for packet in received:
        if packet["psdu"] is not None and len(packet["psdu"]) == len(psdu):
            wrong = sum(bin(a ^ b).count("1") for a, b in zip(packet["psdu"], psdu))
            errors += wrong
            decoded |= wrong == 0
    return decoded, errors


def main():
    parser = argparse.ArgumentParser(
        description="Decode single packets of every rate from the band and channelizer models.")
    parser.add_argument("--packets", type=int, default=10)
    parser.add_argument("--length", type=int, default=40)
    parser.add_argument("--snr", type=float, default=20.0, help="in-bin SNR in dB")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--offset", type=float, default=None,
                        help="carrier offset in Hz for every packet, random within +-60 kHz by default")
    parser.add_argument("--drift", type=float, default=0.0,
                        help="ADC clock against the chip clock, in ppm")
    parser.add_argument("--neighbours", action="store_true",
                        help="also run the bins 5 and 10 MHz away and count the SFDs found there")
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    failed = 0
    strays = 0
    for rate, short in CASES:
        good = 0
        bit_errors = 0
        for index in range(args.packets):
            channel = int(rng.integers(1, 14))
            plan = [(channel, rate, short, (args.length, args.length + 1))]
            packets = bins.schedule(plan, int(rng.integers(1 << 30)))
            if args.offset is not None:
                packets = [dataclasses.replace(packet, offset_hz=args.offset) for packet in packets]
            level = float(rng.uniform(-20.0, 0.0))
            bins_i, bins_q = bins.band_bins(packets, int(rng.integers(1 << 30)), args.snr, level)
            found = packets[0].bin
            i, q = bins_i[:, found], bins_q[:, found]
            if args.drift:
                i, q = bins.drift(i, args.drift), bins.drift(q, args.drift)
            received, _ = run_bin(i, q)
            decoded, errors = score(packets[0].psdu, received)
            good += decoded
            bit_errors += errors
            if args.neighbours:
                for neighbour in (found - 2, found - 1, found + 1, found + 2):
                    if 0 <= neighbour < 16:
                        beside, _ = run_bin(bins_i[:, neighbour], bins_q[:, neighbour])
                        strays += len(beside)
        preamble = "short" if short else "long"
        print(f"{rate:>4} Mb/s {preamble:5}: {good}/{args.packets} packets, "
              f"{bit_errors} bit errors")
        failed += args.packets - good
    if args.neighbours:
        print(f"SFDs found in the bins 5 and 10 MHz away: {strays}")
        failed += strays
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
