# ============================================================================
# cdr_model.py
# Bit-accurate lane model and waveform synthesizer
# ============================================================================

import math
import random
from collections import namedtuple

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

WINDOW_SAMPLES   = 256
BLOCK_SAMPLES    = 32
WINDOW_BLOCKS    = 8
TAPS             = 8
PHASES           = 128
PHASE_BITS       = 24
FRACTION_BITS    = 16
SAMPLE_BITS      = 8
OUTPUT_BITS      = 9
INTEGRATOR_BITS  = 20
TAP_ONE          = 64
UNIT_SAMPLE      = 1 << FRACTION_BITS
STEP_MINIMUM     = 1 * UNIT_SAMPLE
STEP_MAXIMUM     = 7 * UNIT_SAMPLE

# Tap k multiplies sample i+k, so phase p places the interpolated point at
# sample i + CENTER_TAP + p/128, between samples i+3 and i+4.
CENTER_TAP       = 3


# ----------------------------------------------------------------------------
# Fixed-point arithmetic
# ----------------------------------------------------------------------------

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_field(value, bits):
    return value & ((1 << bits) - 1)


def sign(value):
    return (value > 0) - (value < 0)


# ----------------------------------------------------------------------------
# Interpolator
# ----------------------------------------------------------------------------

def interpolate(samples, taps):
    acc = 0
    for k in range(TAPS):
        acc += taps[k] * samples[k]
    assert -(1 << 18) <= acc < (1 << 18)
    return saturate((acc + 32) >> 6, OUTPUT_BITS)


def kaiser(x, half_width, beta):
    ratio = x / half_width
    if abs(ratio) >= 1.0:
        return 0.0
    return bessel_i0(beta * math.sqrt(1.0 - ratio * ratio)) / bessel_i0(beta)


def bessel_i0(x):
    total = 1.0
    term = 1.0
    k = 1
    while term > 1e-12 * total:
        term *= (x / (2.0 * k)) ** 2
        total += term
        k += 1
    return total


def sinc(x):
    if x == 0.0:
        return 1.0
    return math.sin(math.pi * x) / (math.pi * x)


def make_coefficients(beta=4.0):
    table = []
    for p in range(PHASES):
        delay = p / PHASES
        ideal = []
        for k in range(TAPS):
            x = k - CENTER_TAP - delay
            ideal.append(TAP_ONE * sinc(x) * kaiser(x, TAPS / 2.0, beta))
        scale = TAP_ONE / sum(ideal)
        taps = [int(math.floor(value * scale + 0.5)) for value in ideal]

        # Unity DC gain
        # The rounding residue goes to the tap nearest the point, where it
        # changes the response least.
        nearest = CENTER_TAP if delay < 0.5 else CENTER_TAP + 1
        taps[nearest] += TAP_ONE - sum(taps)
        for tap in taps:
            assert -128 <= tap <= 127
        table.append(taps)
    return table


def coefficient_word(taps):
    word = 0
    for k in range(TAPS):
        word |= to_field(taps[k], 8) << (8 * k)
    return word


def coefficient_taps(word):
    return [to_signed(word >> (8 * k), 8) for k in range(TAPS)]


# ----------------------------------------------------------------------------
# Slicer and timing-error detector
# ----------------------------------------------------------------------------

def decide(y, thresholds):
    t0, t1, t2 = thresholds
    if y < t0:
        return 0
    if y < t1:
        return 1
    if y < t2:
        return 2
    return 3


def level_error_sign(y, decision, levels):
    return sign(y - levels[decision])


def symbol_sign(decision):
    return -1 if decision < 2 else 1


def timing_error(error_sign, symbol, previous_error_sign, previous_symbol):
    return error_sign * previous_symbol - previous_error_sign * symbol


# ----------------------------------------------------------------------------
# Loop filter and phase update
# ----------------------------------------------------------------------------

def loop_update(phase, integrator, ted, settings):
    integrator = saturate(integrator + ted * settings.ki, INTEGRATOR_BITS)
    increment = settings.step + integrator + ted * settings.kp
    phase = (phase + increment) & ((1 << PHASE_BITS) - 1)
    return phase, integrator, increment


# ----------------------------------------------------------------------------
# Symbol record
# ----------------------------------------------------------------------------

def pack_record(settled, segment, decision, sample, phase):
    return ((1 << 31)
            | (int(settled) << 30)
            | (to_field(segment, 3) << 27)
            | (to_field(decision, 2) << 25)
            | (to_field(sample, 9) << 16)
            | ((phase >> 8) & 0xFFFF))


def unpack_record(record):
    return {
        "valid":    (record >> 31) & 1,
        "settled":  (record >> 30) & 1,
        "segment":  (record >> 27) & 7,
        "decision": (record >> 25) & 3,
        "sample":   to_signed(record >> 16, 9),
        "phase":    record & 0xFFFF,
    }


# ----------------------------------------------------------------------------
# Lane settings
# ----------------------------------------------------------------------------

class LaneSettings:
    def __init__(self, thresholds, levels, kp, ki, step, init_phase, span,
                 overlap):
        self.thresholds = tuple(thresholds)
        self.levels = tuple(levels)
        self.kp = kp
        self.ki = ki
        self.step = step
        self.init_phase = init_phase
        self.span = span
        self.overlap = overlap
        self.check()

    def check(self):
        assert len(self.thresholds) == 3 and len(self.levels) == 4
        for value in self.thresholds + self.levels:
            assert -256 <= value <= 255
        assert self.thresholds[0] <= self.thresholds[1] <= self.thresholds[2]
        assert 0 <= self.kp < (1 << 16) and 0 <= self.ki < (1 << 16)
        assert 0 <= self.step < (1 << 20)
        assert 0 <= self.init_phase < (1 << PHASE_BITS)
        assert 0 <= self.span < (1 << 16) and 0 <= self.overlap < (1 << 16)


# ----------------------------------------------------------------------------
# Sample window
# ----------------------------------------------------------------------------

class SampleWindow:
    """Circular 256-sample window with the head and valid-block counts."""

    def __init__(self, stream):
        self.stream = stream
        self.samples = [None] * WINDOW_SAMPLES
        self.head = 0
        self.valid = 0
        self.blocks_taken = 0

    def fill(self):
        while self.valid < WINDOW_BLOCKS:
            block = (self.head + self.valid) % WINDOW_BLOCKS
            assert block == self.blocks_taken % WINDOW_BLOCKS
            first = self.blocks_taken * BLOCK_SAMPLES
            data = self.stream[first:first + BLOCK_SAMPLES]
            if len(data) < BLOCK_SAMPLES:
                data = list(data) + [0] * (BLOCK_SAMPLES - len(data))
            for j in range(BLOCK_SAMPLES):
                self.samples[block * BLOCK_SAMPLES + j] = data[j]
            self.valid += 1
            self.blocks_taken += 1

    def present(self, index):
        for position in (index, (index + TAPS - 1) % WINDOW_SAMPLES):
            block = position // BLOCK_SAMPLES
            if (block - self.head) % WINDOW_BLOCKS >= self.valid:
                return False
        return True

    def read(self, index):
        return [self.samples[(index + k) % WINDOW_SAMPLES] for k in range(TAPS)]

    def advance(self, index):
        if index // BLOCK_SAMPLES != self.head:
            self.head = (self.head + 1) % WINDOW_BLOCKS
            self.valid -= 1


# ----------------------------------------------------------------------------
# Segment
# ----------------------------------------------------------------------------

Symbol = namedtuple("Symbol", [
    "index", "phase", "position", "decision", "sample", "ted", "integrator",
    "increment", "record",
])


class StepRangeError(Exception):
    pass


def run_segment(settings, coefficients, stream, segment):
    """Return the SPAN symbols of one segment and the blocks it took.

    The window is refilled as far as the occupancy rules allow before every
    symbol, so it never skips. Skipped slots leave the context unchanged,
    which makes the records independent of block timing.
    """
    window = SampleWindow(stream)
    phase = settings.init_phase
    position = settings.init_phase
    integrator = 0
    previous_error_sign = 0
    previous_symbol = 0
    symbols = []

    for n in range(settings.span):
        window.fill()
        index = phase >> FRACTION_BITS
        assert window.present(index)
        samples = window.read(index)

        # Circular window against the stream
        assert samples == list(stream[(position >> FRACTION_BITS):
                                      (position >> FRACTION_BITS) + TAPS])

        # Interpolate and decide
        taps = coefficients[(phase >> 9) & (PHASES - 1)]
        y = interpolate(samples, taps)
        decision = decide(y, settings.thresholds)
        error_sign = level_error_sign(y, decision, settings.levels)
        symbol = symbol_sign(decision)
        ted = timing_error(error_sign, symbol, previous_error_sign,
                           previous_symbol)

        record = pack_record(n >= settings.overlap, segment, decision, y, phase)
        old_phase = phase
        old_position = position

        # Loop update
        phase, integrator, increment = loop_update(phase, integrator, ted,
                                                   settings)
        if not STEP_MINIMUM <= increment <= STEP_MAXIMUM:
            raise StepRangeError("segment %d symbol %d step %d"
                                 % (segment, n, increment))
        position += increment
        previous_error_sign = error_sign
        previous_symbol = symbol
        window.advance(phase >> FRACTION_BITS)

        symbols.append(Symbol(n, old_phase, old_position, decision, y, ted,
                              integrator, increment, record))

    window.fill()
    return symbols, window.blocks_taken


def symbol_time(position):
    """Stream time in samples of the point interpolated at a phase."""
    index = position >> FRACTION_BITS
    fraction = (position >> 9) & (PHASES - 1)
    return index + CENTER_TAP + fraction / PHASES


# ----------------------------------------------------------------------------
# Waveform synthesizer
# ----------------------------------------------------------------------------

def raised_cosine(u, rolloff):
    edge = 2.0 * rolloff * u
    if abs(abs(edge) - 1.0) < 1e-9:
        return math.pi / 4.0 * sinc(1.0 / (2.0 * rolloff))
    return sinc(u) * math.cos(math.pi * rolloff * u) / (1.0 - edge * edge)


class Waveform:
    """PAM4 record: symbol m is centred at sample first_time + m * period."""

    def __init__(self, seed, symbol_count, levels, period, first_time,
                 precursor=0.04, postcursor=0.10, noise=2.0, rolloff=0.5,
                 reach=12):
        rng = random.Random(seed)
        self.levels = tuple(levels)
        self.period = period
        self.first_time = first_time
        self.symbols = [rng.getrandbits(2) for _ in range(symbol_count)]
        length = int(math.ceil(first_time + symbol_count * period))
        self.clipped = 0
        self.samples = []
        for j in range(length):
            u = (j - first_time) / period
            centre = int(math.floor(u + 0.5))
            value = 0.0
            for m in range(max(0, centre - reach),
                           min(symbol_count, centre + reach + 1)):
                offset = u - m
                pulse = (raised_cosine(offset, rolloff)
                         + precursor * raised_cosine(offset + 1.0, rolloff)
                         + postcursor * raised_cosine(offset - 1.0, rolloff))
                value += self.levels[self.symbols[m]] * pulse
            value += rng.gauss(0.0, noise)
            quantized = int(math.floor(value + 0.5))
            if quantized != saturate(quantized, SAMPLE_BITS):
                self.clipped += 1
            self.samples.append(saturate(quantized, SAMPLE_BITS))

    def time_of(self, m):
        return self.first_time + m * self.period

    def nearest_symbol(self, time):
        return int(math.floor((time - self.first_time) / self.period + 0.5))
