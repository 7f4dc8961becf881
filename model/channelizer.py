"""Bit-exact model of the channelizer: 80 MS/s ADC words in, 16 bins of 20 MS/s out.

Typical call, from the repository root::

    from model.channelizer import channelize, pack_words
    words = pack_words(i_samples, q_samples)         # 8-bit I and Q, two's complement
    bins_i, bins_q = channelize(words, taps=4)       # (blocks, 16) int arrays, bin order

Row n of the result is the n-th ``bins_valid`` pulse after a restart, and column
b is bin b, centred at (b - 6) x 5 MHz from the ADC centre, with 12-bit I and Q.
The first 4 x taps blocks after a restart are discarded, as in the RTL, and a
partial block at the end of ``words`` is ignored. A stream with restarts is
modelled by calling ``channelize`` once for each stretch between restarts, or
with the ``Channelizer`` class, which also takes words in pieces.

Arithmetic, which the RTL follows exactly:

- Block m holds words 4m to 4m+3. Branch r sums h[r + 16 l] x[4m + 3 - r - 16 l]
  over the taps l, with the delay line at zero after a restart. The sum is
  rounded to 2**-8 (add 128, shift right 8, flooring).
- A 16-point inverse DFT on the branch sums is computed as two radix-4 stages.
  The stage-1 output for branch phase c and index k1 is rotated by
  w**(k1 (c - 4m)) with w = exp(2 pi j / 16). That is the stage's twiddle times
  the rotation that turns the bank's bandpass outputs into baseband. Twiddles
  are cos and sin rounded to 2**-9, and products are rounded to an integer
  (add 256, shift right 9). The rotated value of c = 0 also carries +1 in I and
  Q, which rounds the final shift.
- Stage 2 sums over c, the output is shifted right 1 and saturated to 12 bits.
  Index k = k1 + 4 k2 of the DFT is bin (k + 6) mod 16.

The gain is 16 in the passband, so an in-band tone of amplitude A (in ADC LSB)
comes out with amplitude 16 A, and a lone channel at the level of model/band.py
sits near -12 dBFS. The passband reaches 8 MHz, so a channel also shows in the
bins 5 and 10 MHz away, 0.3 and 3.5 dB down, and a demodulator takes the bin of
its channel. Every bin carries a fixed phase of 3 k x 22.5 degrees, which a
differential demodulator never sees.
"""

import numpy as np

from model import coefficients as prototype_rom

BRANCHES = 16
DECIMATION = 4
BINS = 16
CENTRE_BIN = 6

BRANCH_SHIFT = 8
TWIDDLE_BITS = 9
OUTPUT_SHIFT = 1
OUTPUT_BITS = 12

# widths held at each stage, the first two by TAPS as worst_case_bits allows; assert_fits checks them
BRANCH_BITS = {3: 11, 4: 11, 5: 12, 6: 12}
BUTTERFLY_BITS = {3: 12, 4: 13, 5: 13, 6: 13}
ROTATED_BITS = 13
SUM_BITS = 15

ROTATION_COS = np.array([int(round(np.cos(2 * np.pi * e / 16) * 2 ** TWIDDLE_BITS)) for e in range(16)])
ROTATION_SIN = np.array([int(round(np.sin(2 * np.pi * e / 16) * 2 ** TWIDDLE_BITS)) for e in range(16)])


def pack_words(i_samples, q_samples):
    """ADC words from 8-bit signed I and Q (I in bits 15:8, Q in 7:0)."""
    i_samples = np.asarray(i_samples, dtype=np.int64)
    q_samples = np.asarray(q_samples, dtype=np.int64)
    for samples in (i_samples, q_samples):
        if samples.size and (samples.min() < -128 or samples.max() > 127):
            raise ValueError("ADC samples must fit 8 bits signed")
    return ((i_samples & 0xFF) << 8) | (q_samples & 0xFF)


def unpack_words(words):
    """8-bit signed I and Q of ADC words, as int64 arrays."""
    words = np.asarray(words, dtype=np.int64)
    i_samples = ((words >> 8) & 0xFF) ^ 0x80
    q_samples = (words & 0xFF) ^ 0x80
    return i_samples - 0x80, q_samples - 0x80


def format_words(words, offset_binary=False, swapped=False):
    """ADC words as a converter of the given format delivers them, from two's complement words.

    Offset binary inverts bit 7 of each byte, and swapped I and Q exchanges the bytes. The chip's
    ADC_FORMAT correction is the same operation, so applying it twice gives the words back.
    """
    words = np.asarray(words, dtype=np.int64)
    if swapped:
        words = ((words & 0xFF) << 8) | ((words >> 8) & 0xFF)
    if offset_binary:
        words = words ^ 0x8080
    return words


def bin_frequency(bin_index):
    """Centre of bin `bin_index` in Hz from the ADC centre."""
    return (bin_index - CENTRE_BIN) * 5e6


def dft_index(bin_index):
    return (bin_index - CENTRE_BIN) % BINS


def assert_fits(values, bits, stage):
    limit = 1 << (bits - 1)
    if values.size and (values.min() < -limit or values.max() >= limit):
        raise OverflowError(f"{stage} exceeds {bits} bits")


def _times_j(real, imag, power):
    """(real + j imag) times j**power, elementwise, power an int array or scalar."""
    power = np.asarray(power) % 4
    out_real = np.select([power == 0, power == 1, power == 2], [real, -imag, -real], imag)
    out_imag = np.select([power == 0, power == 1, power == 2], [imag, real, -imag], -real)
    return out_real, out_imag


def branch_sums(i_samples, q_samples, taps, blocks):
    """Rounded branch sums u[m, r] of `blocks` blocks, delay line starting at zero."""
    h = prototype_rom.coefficients(taps)
    length = BRANCHES * taps
    padded_i = np.concatenate([np.zeros(length, dtype=np.int64), i_samples[: DECIMATION * blocks]])
    padded_q = np.concatenate([np.zeros(length, dtype=np.int64), q_samples[: DECIMATION * blocks]])
    newest = DECIMATION * np.arange(blocks) + DECIMATION - 1 + length
    positions = newest[:, None] - np.arange(length)[None, :]
    line_i = padded_i[positions]
    line_q = padded_q[positions]
    rounding = 1 << (BRANCH_SHIFT - 1)
    sums_i = np.zeros((blocks, BRANCHES), dtype=np.int64)
    sums_q = np.zeros((blocks, BRANCHES), dtype=np.int64)
    for branch in range(BRANCHES):
        index = branch + BRANCHES * np.arange(taps)
        sums_i[:, branch] = (line_i[:, index] @ h[index] + rounding) >> BRANCH_SHIFT
        sums_q[:, branch] = (line_q[:, index] @ h[index] + rounding) >> BRANCH_SHIFT
    assert_fits(sums_i, BRANCH_BITS[taps], "branch sum")
    assert_fits(sums_q, BRANCH_BITS[taps], "branch sum")
    return sums_i, sums_q


def transform(sums_i, sums_q, taps, first_block=0):
    """Bins (blocks, 16) in DFT order from branch sums; `first_block` is m of row 0."""
    blocks = sums_i.shape[0]
    block_index = first_block + np.arange(blocks)
    rotated_i = np.zeros((blocks, 4, 4), dtype=np.int64)
    rotated_q = np.zeros((blocks, 4, 4), dtype=np.int64)
    bias = (1 << (OUTPUT_SHIFT - 1)) << TWIDDLE_BITS
    for phase in range(4):
        for k1 in range(4):
            real = np.zeros(blocks, dtype=np.int64)
            imag = np.zeros(blocks, dtype=np.int64)
            for n1 in range(4):
                term_i, term_q = _times_j(sums_i[:, 4 * n1 + phase], sums_q[:, 4 * n1 + phase], n1 * k1)
                real += term_i
                imag += term_q
            assert_fits(real, BUTTERFLY_BITS[taps], "stage-1 butterfly")
            assert_fits(imag, BUTTERFLY_BITS[taps], "stage-1 butterfly")
            exponent = (k1 * (phase - 4 * block_index)) % 16
            cos = ROTATION_COS[exponent]
            sin = ROTATION_SIN[exponent]
            rounding = (1 << (TWIDDLE_BITS - 1)) + (bias if phase == 0 else 0)
            rotated_i[:, phase, k1] = (real * cos - imag * sin + rounding) >> TWIDDLE_BITS
            rotated_q[:, phase, k1] = (real * sin + imag * cos + rounding) >> TWIDDLE_BITS
    assert_fits(rotated_i, ROTATED_BITS, "rotated stage-1 output")
    assert_fits(rotated_q, ROTATED_BITS, "rotated stage-1 output")

    limit = 1 << (OUTPUT_BITS - 1)
    out_i = np.zeros((blocks, BINS), dtype=np.int64)
    out_q = np.zeros((blocks, BINS), dtype=np.int64)
    for k1 in range(4):
        for k2 in range(4):
            real = np.zeros(blocks, dtype=np.int64)
            imag = np.zeros(blocks, dtype=np.int64)
            for phase in range(4):
                term_i, term_q = _times_j(rotated_i[:, phase, k1], rotated_q[:, phase, k1], phase * k2)
                real += term_i
                imag += term_q
            assert_fits(real, SUM_BITS, "stage-2 sum")
            assert_fits(imag, SUM_BITS, "stage-2 sum")
            k = k1 + 4 * k2
            out_i[:, k] = np.clip(real >> OUTPUT_SHIFT, -limit, limit - 1)
            out_q[:, k] = np.clip(imag >> OUTPUT_SHIFT, -limit, limit - 1)
    return out_i, out_q


def worst_case_bits(taps):
    """Widths that each stage needs for any ADC input, by interval bounds.

    Returns a dict of stage name to (bits needed, bits held).
    """
    h = prototype_rom.coefficients(taps)
    rounding = 1 << (BRANCH_SHIFT - 1)
    branch_low = np.zeros(BRANCHES, dtype=np.int64)
    branch_high = np.zeros(BRANCHES, dtype=np.int64)
    for branch in range(BRANCHES):
        taps_of_branch = h[branch::BRANCHES]
        positive = int(taps_of_branch[taps_of_branch > 0].sum())
        negative = int(-taps_of_branch[taps_of_branch < 0].sum())
        branch_low[branch] = (-128 * positive - 127 * negative + rounding) >> BRANCH_SHIFT
        branch_high[branch] = (127 * positive + 128 * negative + rounding) >> BRANCH_SHIFT
    magnitude = np.maximum(-branch_low, branch_high)
    butterfly = [int(magnitude[phase::4].sum()) for phase in range(4)]
    rotated = []
    bias = (1 << (OUTPUT_SHIFT - 1)) << TWIDDLE_BITS
    for phase in range(4):
        extra = bias if phase == 0 else 0
        worst = max(butterfly[phase] * (abs(c) + abs(s)) + (1 << (TWIDDLE_BITS - 1)) + extra
                    for c, s in zip(ROTATION_COS, ROTATION_SIN))
        rotated.append((worst >> TWIDDLE_BITS) + 1)
    total = sum(rotated)

    def bits(value):
        return int(value).bit_length() + 1

    return {
        "branch sum": (max(bits(-branch_low.min() - 1), bits(branch_high.max())), BRANCH_BITS[taps]),
        "stage-1 butterfly": (bits(max(butterfly)), BUTTERFLY_BITS[taps]),
        "rotated stage-1 output": (bits(max(rotated)), ROTATED_BITS),
        "stage-2 sum": (bits(total), SUM_BITS),
    }


def to_bin_order(dft_order):
    return dft_order[:, [dft_index(b) for b in range(BINS)]]


def channelize(words, taps=4, keep_discarded=False):
    """Bins of an ADC word stream that starts at a restart; see the module text.

    Returns (bins_i, bins_q), each (blocks, 16) int64 in bin order. With
    keep_discarded the 4 x taps refill blocks are returned too.
    """
    i_samples, q_samples = unpack_words(words)
    blocks = len(i_samples) // DECIMATION
    sums_i, sums_q = branch_sums(i_samples, q_samples, taps, blocks)
    out_i, out_q = transform(sums_i, sums_q, taps)
    skip = 0 if keep_discarded else min(blocks, DECIMATION * taps)
    return to_bin_order(out_i)[skip:], to_bin_order(out_q)[skip:]


class Channelizer:
    """Streaming form: feed words in any pieces, call restart() where the RTL gets restart."""

    def __init__(self, taps=4):
        self.taps = taps
        self.restart()

    def restart(self):
        self._words = np.zeros(0, dtype=np.int64)

    def feed(self, words):
        """Bins of every block completed by `words` that the RTL would output."""
        previous_blocks = len(self._words) // DECIMATION
        self._words = np.concatenate([self._words, np.asarray(words, dtype=np.int64)])
        bins_i, bins_q = channelize(self._words, self.taps, keep_discarded=True)
        start = max(previous_blocks, DECIMATION * self.taps)
        return bins_i[start:], bins_q[start:]


def reference_bins(samples, taps=4):
    """Floating-point bank with the same prototype and alignment, for comparisons.

    `samples` is complex at 80 MS/s, in ADC LSB. Returns complex (blocks, 16) in
    bin order, with the gain of 16 and none of the rounding or saturation.
    """
    h = prototype_rom.coefficients(taps) / 2.0 ** prototype_rom.GAIN_BITS
    length = len(h)
    samples = np.asarray(samples, dtype=complex)
    blocks = len(samples) // DECIMATION
    padded = np.concatenate([np.zeros(length, dtype=complex), samples[: DECIMATION * blocks]])
    newest = DECIMATION * np.arange(blocks) + DECIMATION - 1 + length
    line = padded[newest[:, None] - np.arange(length)[None, :]]
    out = np.zeros((blocks, BINS), dtype=complex)
    for b in range(BINS):
        k = dft_index(b)
        # bandpass at +k x 5 MHz, then down to baseband referred to sample 4m
        carrier = np.exp(2j * np.pi * k * np.arange(length) / BRANCHES)
        out[:, b] = 16.0 * (line @ (h * carrier)) * np.exp(-2j * np.pi * k * DECIMATION * np.arange(blocks) / BRANCHES)
    return out
