from dataclasses import dataclass, field

BARKER = (+1, -1, +1, +1, -1, +1, +1, +1, -1, -1, -1)

# REGISTER RESET VALUES
DETECT_RESET = 12
AGC_TARGET_RESET = 40

# SAMPLES RAM
RAM_DEPTH = 64

# AGC
LEVEL_SHIFT = 4
GAIN_UNITY = 10
GAIN_MAX = 15
SAMPLE_LIMIT = 127

# DETECTOR
WINDOW = 20
DETECT_RUN = 3
# A channel 5 MHz off the bin's centre turns about 90 degrees a sample. The
# signs of consecutive samples show it: 2 x 20 pair tests score near 20 for a
# centred channel and near 29 or 12 for a neighbour.
SKEW_CENTRE = 20
SKEW_MARGIN = 5
TEMPLATE = tuple(BARKER[(2 * position + 1) * 11 // 40] for position in range(WINDOW))

# INTERPOLATOR
PHASE_FRACTION = 20
PHASE_ONE = 1 << PHASE_FRACTION
STEP = (20 * PHASE_ONE + 5) // 11
MU_BITS = 5
# first chip centre before the peak sample, in 1/8 samples
RESTART_BACK = 147

# TIMING LOOP
TIMING_SHIFT = 8
TIMING_STEP_BITS = 18

# CCK
CCK_DROP = 2                       # chips are kept to 6 bits for the correlator

# CARRIER LOOP AND DECISIONS
ANGLE_BITS = 12
ANGLE_TURN = 1 << ANGLE_BITS
NCO_BITS = 16
FREQUENCY_LIMIT = (1 << 11) - 1
FAST_SYMBOLS = 16
LOSS_SYMBOLS = 4
# A preamble in its own bin despreads to about 14 x AGC_TARGET whatever the
# SNR, one 5 MHz away to about 3.5 x, its chips turning 164 degrees apiece.
FAINT_TARGETS = 8

# CORDIC
CORDIC_STEPS = 10
CORDIC_ANGLES = (512, 302, 160, 81, 41, 20, 10, 5, 3, 1)

# MODES
SEARCH, DBPSK, DQPSK, CCK55, CCK11 = range(5)
BITS_PER_SYMBOL = {SEARCH: 1, DBPSK: 1, DQPSK: 2, CCK55: 4, CCK11: 8}

# DQPSK phase step in quarter turns to dibit (d0, d1)
QUARTER_DIBIT = {0: (0, 0), 1: (0, 1), 2: (1, 1), 3: (1, 0)}


def wrap(value, bits):
    """Two's complement wrap of an integer to `bits` bits."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, limit):
    return max(-limit, min(limit, value))


def leading_one(value):
    """Position of the leading one and the bit below it, or (0, 0) for zero."""
    if value <= 0:
        return 0, 0
    position = value.bit_length() - 1
    below = (value >> (position - 1)) & 1 if position > 0 else 0
    return position, below


def agc_gain(level, target):
    """Gain that brings the mean magnitude behind `level` to `target`.

    A sample is scaled by 2^(gain - GAIN_UNITY). `level` holds sixteen times
    the mean of |I| + |Q|. Logarithms are taken to half octaves from the
    leading one and the bit below it.
    """
    level_position, level_half = leading_one(level)
    target_position, target_half = leading_one(target)
    gain = 14 + target_position - level_position + (target_half & (1 - level_half))
    return max(0, min(GAIN_MAX, gain))


def scale_sample(raw, gain):
    if gain >= GAIN_UNITY:
        value = raw << (gain - GAIN_UNITY)
    else:
        value = raw >> (GAIN_UNITY - gain)
    return saturate(value, SAMPLE_LIMIT)


def popcount(value):
    return bin(value).count("1")


TEMPLATE_BITS = sum((1 << position) for position, chip in enumerate(TEMPLATE) if chip < 0)
WINDOW_MASK = (1 << WINDOW) - 1


def shift_sign(signs, value):
    """Sign word with the sign of `value` shifted in as the newest, bit 19."""
    return ((signs >> 1) | ((value < 0) << (WINDOW - 1))) & WINDOW_MASK


def pair_score(signs_one, signs_other):
    """Sign correlation of two signals with the Barker template, 0 to 20."""
    agree_one = WINDOW - popcount((signs_one ^ TEMPLATE_BITS) & WINDOW_MASK)
    agree_other = WINDOW - popcount((signs_other ^ TEMPLATE_BITS) & WINDOW_MASK)
    return abs(agree_one - 10) + abs(agree_other - 10)


def window_metric(signs_i, signs_q, signs_sum, signs_difference):
    """Better score of the pairs (I, Q) and (I + Q, I - Q), 0 to 20.

    Bit j of a sign word holds the sign of sample n - 19 + j. A carrier that
    leaves I or Q with noise alone puts the preamble on both I + Q and I - Q,
    so the metric does not depend on the carrier phase.
    """
    return max(pair_score(signs_i, signs_q), pair_score(signs_sum, signs_difference))


# CCK CODEWORDS

def quarter_rotate(value, quarters):
    """Multiply a complex integer (i, q) by j^quarters."""
    i, q = value
    quarters %= 4
    if quarters == 0:
        return i, q
    if quarters == 1:
        return -q, i
    if quarters == 2:
        return -i, -q
    return q, -i


def complex_add(a, b):
    return a[0] + b[0], a[1] + b[1]


def complex_sub(a, b):
    return a[0] - b[0], a[1] - b[1]


def ones_magnitude(value):
    """|value|, less one where it is negative (ones complement)."""
    return ~value if value < 0 else value


def magnitude_estimate(value):
    """max(|I|, |Q|) + min(|I|, |Q|) / 2, with ones complement magnitudes."""
    a, b = ones_magnitude(value[0]), ones_magnitude(value[1])
    return max(a, b) + (min(a, b) >> 1)


def cck_candidates(rate_mode):
    """(phi2, phi3) pairs in the order the correlator visits them."""
    if rate_mode == CCK55:
        return [(1, 0), (3, 0)]
    return [(phi2, phi3) for phi2 in range(4) for phi3 in range(4)]


def cck_correlate(chips, rate_mode):
    """Best codeword of eight chips: (correlation, phi2, phi3, phi4).

    The butterfly follows the codeword's factoring. For each (phi2, phi3) the
    four phi4 outcomes are B + A j^-phi4, and the first largest estimate wins.
    """
    r = chips
    best = None
    phi4_choices = (0, 2) if rate_mode == CCK55 else (0, 1, 2, 3)
    for phi2, phi3 in cck_candidates(rate_mode):
        u01 = complex_add(quarter_rotate(r[0], -phi2), r[1])
        u23 = complex_sub(quarter_rotate(r[2], -phi2), r[3])
        u45 = complex_add(quarter_rotate(r[4], -phi2), r[5])
        u67 = complex_sub(r[7], quarter_rotate(r[6], -phi2))
        a = complex_add(quarter_rotate(u01, -phi3), u23)
        b = complex_add(quarter_rotate(u45, -phi3), u67)
        for phi4 in phi4_choices:
            z = complex_add(quarter_rotate(a, -phi4), b)
            metric = magnitude_estimate(z)
            if best is None or metric > best[0]:
                best = (metric, z, phi2, phi3, phi4)
    return best[1], best[2], best[3], best[4]


# TIMING ERROR

def timing_step(total, timing, shift=TIMING_SHIFT):
    """Phase correction from a Mueller and Muller detector, 2^-20 samples.

    `timing` holds the sum of y_k c_(k-1)* - y_(k-1) c_k* over the symbol, and
    the sign of each part of `total` stands for the symbol's phase. The error
    is clamped so that the step fits 18 bits.
    """
    error = ((timing[0] if total[0] >= 0 else -timing[0])
             + (timing[1] if total[1] >= 0 else -timing[1]))
    limit = 1 << (TIMING_STEP_BITS - 1 - shift)
    return max(-limit, min(limit - 1, error)) << shift


def cck_quarters(phi2, phi3, phi4):
    """Quarter phases of the eight chips of a codeword with phi1 = 0."""
    return ((phi2 + phi3 + phi4) % 4, (phi3 + phi4) % 4, (phi2 + phi4) % 4, (phi4 + 2) % 4,
            (phi2 + phi3) % 4, phi3, (phi2 + 2) % 4, 0)


def cck_timing(chips, phi2, phi3, phi4):
    quarters = cck_quarters(phi2, phi3, phi4)
    total = (0, 0)
    for k in range(1, 8):
        late = quarter_rotate(chips[k], -quarters[k - 1])
        early = quarter_rotate(chips[k - 1], -quarters[k])
        total = complex_add(total, complex_sub(late, early))
    return total


# CORDIC

def cordic_vector(x, y):
    """Angle in 2^-12 turns (0 to 4095) and 1.647 x magnitude of (x, y).

    The left half-plane is turned by half a turn with ones complements.
    """
    angle = 0
    if x < 0:
        x, y = ~x, ~y
        angle = ANGLE_TURN // 2
    for step in range(CORDIC_STEPS):
        if y >= 0:
            x, y = x + (y >> step), y - (x >> step)
            angle += CORDIC_ANGLES[step]
        else:
            x, y = x - (y >> step), y + (x >> step)
            angle -= CORDIC_ANGLES[step]
    return angle % ANGLE_TURN, x


# CONTEXT STATE

@dataclass
class Detector:
    signs_i: int = 0
    signs_q: int = 0
    signs_sum: int = 0
    signs_difference: int = 0
    phase: int = 0
    started: bool = False
    window_max: int = 0
    window_position: int = 0
    previous_position: int = 0
    skew: int = 0
    run: int = 0


@dataclass
class Interpolator:
    read: int = 0                  # absolute index of the next sample to read
    phase: int = 0                 # next chip time after the last sample read
    last: tuple = (0, 0)
    correction: int = 0            # added with the step of the next chip
    # Corrections from the symbol processor, by buffer half: a CCK symbol's
    # correction is applied when the symbol two later ends.
    pending: list = field(default_factory=lambda: [0, 0])


@dataclass
class ChipState:
    index: int = 0
    total: tuple = (0, 0)
    timing: tuple = (0, 0)
    half: int = 0
    buffer: list = field(default_factory=lambda: [[(0, 0)] * 8, [(0, 0)] * 8])


@dataclass
class SymbolState:
    reference: bool = False
    previous_angle: int = 0
    nco: int = 0
    frequency: int = 0
    odd: int = 0
    count: int = 0
    weak: int = 0


@dataclass
class Symbol:
    context: int
    bits: int
    count: int
    mode: int
    angle: int = 0
    magnitude: int = 0


class Context:
    def __init__(self, number, front):
        self.number = number
        self.front = front
        self.locks = 0                 # preambles locked on, which restart the back end
        self.clear()

    def clear(self):
        self.ram = [(0, 0, 0)] * RAM_DEPTH
        self.written = 0
        self.fill = 0
        self.level = 0
        self.gain = 0
        self.locked = False
        self.mode = SEARCH
        self.detector = Detector()
        self.interpolator = Interpolator()
        self.chips = ChipState()
        self.symbols = SymbolState()

    # INPUT STAGE, AGC AND DETECTOR

    def sample(self, raw_i, raw_q):
        out = []
        n = self.written
        self.ram[n % RAM_DEPTH] = (self.gain, raw_i, raw_q)
        self.written += 1
        self.fill = min(self.fill + 1, RAM_DEPTH)

        magnitude = ones_magnitude(raw_i) + ones_magnitude(raw_q)
        self.level = self.level + magnitude - (self.level >> LEVEL_SHIFT)
        if not self.locked:
            self.gain = agc_gain(self.level, self.front.agc_target)

        peak = self.detect(raw_i, raw_q, n)
        if peak is not None and not self.locked:
            self.lock(peak, n)
        if self.locked:
            out += self.run_interpolator()
        return out

    def detect(self, raw_i, raw_q, n):
        d = self.detector
        d.signs_i = shift_sign(d.signs_i, raw_i)
        d.signs_q = shift_sign(d.signs_q, raw_q)
        d.signs_sum = shift_sign(d.signs_sum, raw_i + raw_q)
        d.signs_difference = shift_sign(d.signs_difference, raw_i - raw_q)
        metric = window_metric(d.signs_i, d.signs_q, d.signs_sum, d.signs_difference)
        turn = (int(((d.signs_q >> 19) & 1) == ((d.signs_i >> 18) & 1))
                + int(((d.signs_i >> 19) & 1) != ((d.signs_q >> 18) & 1)))
        found = None

        # close the window with the first sample of the next
        if d.phase == 0:
            if d.started:
                centred = abs(d.skew - SKEW_CENTRE) <= SKEW_MARGIN
                strong = d.window_max >= self.front.detect_threshold and centred
                distance = (d.window_position - d.previous_position) % WINDOW
                steady = distance in (0, 1, WINDOW - 1)
                if not strong:
                    d.run = 0
                elif steady:
                    d.run = min(d.run + 1, DETECT_RUN)
                else:
                    d.run = 1
                d.previous_position = d.window_position
                if d.run == DETECT_RUN:
                    found = n - WINDOW + d.window_position
            d.started = True
            d.window_max = metric
            d.window_position = 0
            d.skew = turn
        else:
            d.skew += turn
            if metric > d.window_max:
                d.window_max = metric
                d.window_position = d.phase
        d.phase = (d.phase + 1) % WINDOW
        return found

    def lock(self, peak_sample, n):
        start = 8 * peak_sample - RESTART_BACK
        first = max(start >> 3, n + 1 - self.fill)
        self.locks += 1
        self.locked = True
        self.mode = SEARCH
        self.interpolator = Interpolator(
            read=first, phase=PHASE_ONE + ((start & 7) << (PHASE_FRACTION - 3)))
        self.chips = ChipState()
        self.symbols = SymbolState()

    def unlock(self):
        self.locked = False
        self.mode = SEARCH
        self.detector.run = 0

    # INTERPOLATOR AND CHIP STAGE

    def run_interpolator(self):
        out = []
        s = self.interpolator
        while s.read < self.written:
            gain, raw_i, raw_q = self.ram[s.read % RAM_DEPTH]
            s.read += 1
            x = (scale_sample(raw_i, gain), scale_sample(raw_q, gain))
            difference = complex_sub(x, s.last)
            chip = None
            if s.phase < PHASE_ONE:
                mu = s.phase >> (PHASE_FRACTION - MU_BITS)
                half = 1 << (MU_BITS - 1)
                chip = (s.last[0] + ((mu * difference[0] + half) >> MU_BITS),
                        s.last[1] + ((mu * difference[1] + half) >> MU_BITS))
                s.phase += STEP + s.correction
                s.correction = 0
            s.phase -= PHASE_ONE
            s.last = x
            if chip is not None:
                out += self.chip(chip)
        return out

    def chip(self, y):
        c = self.chips
        k = c.index
        coefficient = (BARKER[k - 1] if k >= 1 else 0) - (BARKER[k + 1] if k <= 9 else 0)
        c.total = (c.total[0] + BARKER[k] * y[0], c.total[1] + BARKER[k] * y[1])
        c.timing = (c.timing[0] + coefficient * y[0], c.timing[1] + coefficient * y[1])
        if k < 8:
            c.buffer[c.half][k] = (y[0] >> CCK_DROP, y[1] >> CCK_DROP)
        cck = self.mode in (CCK55, CCK11)
        out = []
        if cck and k >= 7:
            chips = list(c.buffer[c.half])
            half = c.half
            c.half ^= 1
            c.index = 0
            c.total = (0, 0)
            c.timing = (0, 0)
            self.interpolator.correction = self.interpolator.pending[half]
            self.interpolator.pending[half] = 0
            out += self.cck_symbol(chips, self.mode, half)
        elif k >= 10:
            total, timing = c.total, c.timing
            c.index = 0
            c.total = (0, 0)
            c.timing = (0, 0)
            self.timing_update(total, timing)
            out += self.symbol(total, 11, self.mode, None)
        else:
            c.index = k + 1
        return out

    def timing_update(self, total, timing):
        self.interpolator.correction = timing_step(total, timing)

    # SYMBOL PROCESSOR

    def cck_symbol(self, chips, mode, half):
        z, phi2, phi3, phi4 = cck_correlate(chips, mode)
        timing = cck_timing(chips, phi2, phi3, phi4)
        self.interpolator.pending[half] = timing_step(z, timing, TIMING_SHIFT + CCK_DROP)
        return self.symbol(z, 8, mode, (phi2, phi3, phi4))

    def symbol(self, z, chips_per_symbol, mode, cck):
        st = self.symbols
        angle, magnitude = cordic_vector(*z)
        st.nco = (st.nco + chips_per_symbol * st.frequency) % (1 << NCO_BITS)
        corrected = (angle - (st.nco >> (NCO_BITS - ANGLE_BITS))) % ANGLE_TURN
        step = (corrected - st.previous_angle) % ANGLE_TURN
        st.previous_angle = corrected
        had_reference = st.reference
        st.reference = True

        # lock loss in search
        if mode == SEARCH and magnitude < FAINT_TARGETS * self.front.agc_target:
            st.weak += 1
        else:
            st.weak = 0
        if st.weak >= LOSS_SYMBOLS:
            self.unlock()
            return []
        if not had_reference:
            return []

        if cck is None:
            st.odd = 0
        else:
            step = (step - st.odd * ANGLE_TURN // 2) % ANGLE_TURN
            st.odd ^= 1

        if mode in (SEARCH, DBPSK):
            quarters = 2 if ANGLE_TURN // 4 <= step < 3 * ANGLE_TURN // 4 else 0
            bits = quarters >> 1
        else:
            quarters = ((step + ANGLE_TURN // 8) >> (ANGLE_BITS - 2)) & 3
            d0, d1 = QUARTER_DIBIT[quarters]
            bits = d0 | (d1 << 1)
            if mode == CCK11:
                phi2, phi3, phi4 = cck
                bits |= ((phi2 >> 1) << 2) | ((phi2 & 1) << 3)
                bits |= ((phi3 >> 1) << 4) | ((phi3 & 1) << 5)
                bits |= ((phi4 >> 1) << 6) | ((phi4 & 1) << 7)
            elif mode == CCK55:
                phi2, _, phi4 = cck
                bits |= ((phi2 >> 1) << 2) | ((phi4 >> 1) << 3)

        # carrier loop
        error = wrap(step - quarters * (ANGLE_TURN // 4), ANGLE_BITS)
        shift = 0 if st.count < FAST_SYMBOLS else 2
        st.frequency = saturate(st.frequency + (error >> shift), FREQUENCY_LIMIT)
        st.count = min(st.count + 1, FAST_SYMBOLS)
        return [Symbol(self.number, bits, BITS_PER_SYMBOL[mode], mode, corrected, magnitude)]


class DemodFront:
    """The four contexts with the partition's threshold registers.

    Every quantity is an integer of the width the RTL gives it. The contexts
    share nothing but the two registers, so a context's symbols depend only on
    its own samples, mode writes and flushes, not on the interleaving.
    """

    def __init__(self, detect_threshold=DETECT_RESET, agc_target=AGC_TARGET_RESET):
        self.detect_threshold = detect_threshold
        self.agc_target = agc_target
        self.enabled = [True] * 4
        self.contexts = [Context(number, self) for number in range(4)]

    def sample(self, context, raw_i, raw_q):
        """Take one bin sample; return the symbols it completes."""
        if not self.enabled[context]:
            return []
        return self.contexts[context].sample(raw_i, raw_q)

    def mode_write(self, context, mode):
        ctx = self.contexts[context]
        if mode == SEARCH:
            if ctx.locked:
                ctx.unlock()
        elif ctx.locked and mode in BITS_PER_SYMBOL:
            ctx.mode = mode

    def flush(self):
        for ctx in self.contexts:
            ctx.clear()

    def enable(self, context, enabled):
        if not enabled and self.enabled[context]:
            self.contexts[context].clear()
        self.enabled[context] = enabled
