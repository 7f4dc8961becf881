from dataclasses import dataclass

import numpy as np

from model import dsss

SAMPLE_RATE = 80e6
CHANNELS = range(1, 14)
CENTRE_CHANNEL = 7
CHANNEL_SPACING = 5e6
MIN_CHANNEL_GAP = 5                # channels on the air together, 25 MHz apart
MAX_OFFSET_HZ = 60e3

FULL_SCALE = 127
LONE_RMS = FULL_SCALE / 4          # complex RMS of a channel that is alone on the air

# Raised cosine chip pulse, zero crossings on the chip grid so the chips are
# free of intersymbol interference. The roll-off keeps a channel within
# +-7.4 MHz, inside its bin.
ROLLOFF = 0.35
PULSE_SPAN = 8                     # chips each side of the pulse centre


@dataclass(frozen=True)
class Packet:
    """One PPDU to put on the air: channel 1 to 13, start time and contents."""

    channel: int
    start_us: float
    psdu: bytes
    rate_mbps: float
    short_preamble: bool
    offset_hz: float = 0.0
    clock_ppm: float = 0.0         # transmitter's symbol clock against the nominal chip rate
    phase: float = None            # carrier phase at word 0 in radians, drawn where None

    @property
    def bin(self):
        return self.channel - 1

    @property
    def chip_rate(self):
        return dsss.CHIP_RATE * (1 + self.clock_ppm * 1e-6)

    @property
    def chip_count(self):
        return dsss.packet_chip_count(len(self.psdu), self.rate_mbps, self.short_preamble)

    @property
    def airtime_us(self):
        return self.chip_count / self.chip_rate * 1e6


@dataclass(frozen=True)
class Placement:
    """Where a packet landed on the ADC sample grid.

    `edge` is the leading edge of chip 0 in seconds from word 0. The packet is
    on the air from word `first_word` to word `last_word`, both included.
    """

    packet: Packet
    edge: float
    phase: float
    first_word: int
    last_word: int


def channel_frequency(channel):
    """Offset of a channel's centre from the ADC centre, in Hz."""
    if channel not in CHANNELS:
        raise ValueError(f"no channel {channel}")
    return (channel - CENTRE_CHANNEL) * CHANNEL_SPACING


def raised_cosine(x):
    """Raised cosine pulse at `x` chips from its centre, 1 at the centre."""
    x = np.asarray(x, dtype=float)
    denominator = 1 - (2 * ROLLOFF * x) ** 2
    singular = np.abs(denominator) < 1e-9
    safe = np.where(singular, 1.0, denominator)
    pulse = np.sinc(x) * np.cos(np.pi * ROLLOFF * x) / safe
    limit = np.pi / 4 * np.sinc(1 / (2 * ROLLOFF))
    return np.where(singular, limit, pulse)


def place(packets, seed):
    """Draw each packet's fractional start (within one chip) and carrier phase.

    The draws depend only on `seed` and the order of `packets`. A packet that
    gives its own phase takes it in place of the draw, which is still made.
    """
    generator = np.random.default_rng([seed, 1])
    placements = []
    for packet in packets:
        if abs(packet.offset_hz) > MAX_OFFSET_HZ:
            raise ValueError(f"carrier offset {packet.offset_hz} Hz is out of range")
        edge = packet.start_us * 1e-6 + generator.uniform(0, 1) / packet.chip_rate
        phase = generator.uniform(0, 2 * np.pi)
        if packet.phase is not None:
            phase = packet.phase
        trailing = edge + packet.chip_count / packet.chip_rate
        first = int(np.ceil(edge * SAMPLE_RATE))
        last = int(np.ceil(trailing * SAMPLE_RATE)) - 1
        placements.append(Placement(packet, edge, phase, first, last))
    return placements


def guard_words():
    """Words that a pulse tail reaches beyond the packet's edges."""
    return int(np.ceil(PULSE_SPAN * SAMPLE_RATE / dsss.CHIP_RATE))


def check_spacing(placements):
    """Raise ValueError where packets on nearer channels than 25 MHz share air time."""
    guard = guard_words()
    for index, one in enumerate(placements):
        for other in placements[index + 1:]:
            overlap = (one.first_word - guard <= other.last_word + guard
                       and other.first_word - guard <= one.last_word + guard)
            gap = abs(one.packet.channel - other.packet.channel)
            if overlap and gap < MIN_CHANNEL_GAP:
                raise ValueError(f"channels {one.packet.channel} and {other.packet.channel} "
                                 f"overlap near word {max(one.first_word, other.first_word)}")


def concurrency(placements):
    """Most packets on the air at one time."""
    events = []
    for placement in placements:
        events.append((placement.first_word, 1))
        events.append((placement.last_word + 1, -1))
    active = peak = 0
    for _, step in sorted(events):
        active += step
        peak = max(peak, active)
    return peak


def shape(chips, edge, chip_rate=dsss.CHIP_RATE):
    """Chips shaped and resampled to the ADC grid.

    Returns the index of the first word and the complex baseband from there.
    """
    chip_period = 1 / chip_rate
    first_centre = edge + chip_period / 2
    start = int(np.floor((first_centre - PULSE_SPAN * chip_period) * SAMPLE_RATE))
    stop = int(np.ceil((first_centre + (len(chips) - 1 + PULSE_SPAN) * chip_period)
                       * SAMPLE_RATE))
    start = max(start, 0)
    times = np.arange(start, stop + 1) / SAMPLE_RATE
    position = (times - first_centre) * chip_rate
    nearest = np.floor(position).astype(int)
    baseband = np.zeros(len(times), dtype=complex)
    for step in range(-PULSE_SPAN, PULSE_SPAN + 2):
        chip = nearest + step
        valid = (chip >= 0) & (chip < len(chips))
        pulse = raised_cosine(position[valid] - chip[valid])
        baseband[valid] += chips[chip[valid]] * pulse
    return start, baseband


def packet_signal(placement):
    """Unit-RMS baseband of a placed packet: first word index and samples."""
    packet = placement.packet
    chips = dsss.packet_chips(packet.psdu, packet.rate_mbps, packet.short_preamble)
    start, baseband = shape(chips, placement.edge, packet.chip_rate)
    on_air = baseband[placement.first_word - start:placement.last_word - start + 1]
    return start, baseband / np.sqrt(np.mean(np.abs(on_air) ** 2))


def carrier(placement, start, count):
    """Carrier of the packet's channel with its offset and phase, from word `start`."""
    packet = placement.packet
    frequency = channel_frequency(packet.channel) + packet.offset_hz
    times = np.arange(start, start + count) / SAMPLE_RATE
    return np.exp(1j * (2 * np.pi * frequency * times + placement.phase))


def channel_level(placements):
    """Complex RMS of every channel in a case, in ADC steps.

    The case's busiest moment sets it once, so a channel's level never
    changes within a case.
    """
    return LONE_RMS / np.sqrt(max(concurrency(placements), 1))


def analog(packets, duration_words, seed, snr_db=None):
    """Sum of every placed packet and optional noise, in ADC steps before rounding.

    `snr_db` is one channel's power over the noise power in the whole 80 MHz.
    """
    placements = place(packets, seed)
    check_spacing(placements)
    level = channel_level(placements)
    signal = np.zeros(duration_words, dtype=complex)
    for placement in placements:
        start, baseband = packet_signal(placement)
        if start + len(baseband) > duration_words:
            raise ValueError(f"packet on channel {placement.packet.channel} runs past "
                             f"word {duration_words}")
        signal[start:start + len(baseband)] += (
            level * baseband * carrier(placement, start, len(baseband)))
    if snr_db is not None:
        generator = np.random.default_rng([seed, 2])
        noise_rms = level * 10 ** (-snr_db / 20)
        signal += noise_rms / np.sqrt(2) * (generator.standard_normal(duration_words)
                                            + 1j * generator.standard_normal(duration_words))
    return signal


def quantize(signal):
    """Scale down only where a peak would clip, round, and pack as ADC words.

    I goes to bits 15:8 and Q to bits 7:0, each in two's complement.
    """
    peak = max(np.max(np.abs(signal.real)), np.max(np.abs(signal.imag)), 1e-12)
    gain = min(1.0, FULL_SCALE / peak)
    in_phase = np.clip(np.round(signal.real * gain), -128, 127).astype(np.int64)
    quadrature = np.clip(np.round(signal.imag * gain), -128, 127).astype(np.int64)
    return (((in_phase & 0xFF) << 8) | (quadrature & 0xFF)).astype(np.uint16)


def compose(packets, duration_words, seed, snr_db=None):
    """ADC words at 80 MS/s carrying `packets`, as a numpy uint16 array.

    Every packet gets a random start within one chip of `start_us` and a
    random carrier phase, both drawn from `seed` (see place()). Packets that
    share air time must be on channels at least 5 apart.
    """
    return quantize(analog(packets, duration_words, seed, snr_db))


def unpack(words):
    """Complex samples (I + jQ, in ADC steps) from ADC words."""
    words = np.asarray(words, dtype=np.int64)
    in_phase = ((words >> 8) & 0xFF).astype(np.int64)
    quadrature = (words & 0xFF).astype(np.int64)
    in_phase = np.where(in_phase > 127, in_phase - 256, in_phase)
    quadrature = np.where(quadrature > 127, quadrature - 256, quadrature)
    return in_phase + 1j * quadrature
