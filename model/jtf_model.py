import math
from dataclasses import dataclass

SAMPLES = 131072
WORDS = SAMPLES // 2
SEGMENTS = 16
SEGMENT_LENGTH = 8192
LANES = 2
SLOTS = 4
SEGMENTS_PER_ROUND = LANES * SLOTS
ROUNDS = SEGMENTS // SEGMENTS_PER_ROUND
WARMUP_MAX = 8192
WINDOW_SIZES = (1024, 2048, 4096, 8192)

MASK16 = (1 << 16) - 1
MASK24 = (1 << 24) - 1
MASK32 = (1 << 32) - 1
MASK39 = (1 << 39) - 1
STATE_MIN = -(1 << 23)
STATE_MAX = (1 << 23) - 1


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def check_signed(value, width, name):
    if not -(1 << (width - 1)) <= value < (1 << (width - 1)):
        raise ValueError(f"{name} = {value} does not fit {width} signed bits")


# RECORD GENERATOR

@dataclass(frozen=True)
class RecordParameters:
    seed: int = 1
    offset: int = 0
    amp: int = 0
    period: int = 1
    noise_shift: int = 16
    step_at: int = SAMPLES
    step: int = 0

    def values(self):
        return (self.seed, self.offset, self.amp, self.period,
                self.noise_shift, self.step_at, self.step)


def make_record(parameters):
    for name, value in zip(("seed", "offset", "amp", "period", "noise_shift",
                            "step_at", "step"), parameters.values()):
        check_signed(value, 32, name)
    if parameters.period < 1:
        raise ValueError("period must be at least 1")
    if not 0 <= parameters.noise_shift <= 31:
        raise ValueError("noise_shift must lie in 0 to 31")

    state = parameters.seed & MASK32
    record = []
    for address in range(SAMPLES):
        state = (state * 1664525 + 1013904223) & MASK32
        noise = ((state >> 16) - 32768) >> parameters.noise_shift
        ramp = (2 * parameters.amp * (address % parameters.period)) // parameters.period - parameters.amp
        value = parameters.offset + ramp + noise
        if address >= parameters.step_at:
            value += parameters.step
        record.append(min(max(value, -32768), 32767))
    return record


# SEC-DED CODE

DATA_COLUMNS = [value for value in range(128) if bin(value).count("1") == 3][:32]
CODE_COLUMNS = DATA_COLUMNS + [1 << bit for bit in range(7)]
BIT_OF_SYNDROME = {column: bit for bit, column in enumerate(CODE_COLUMNS)}


def byte_check_table(byte):
    table = []
    for value in range(256):
        check = 0
        for bit in range(8):
            if value >> bit & 1:
                check ^= DATA_COLUMNS[8 * byte + bit]
        table.append(check)
    return table


# Check bits of each data byte, so a word takes four look-ups.
CHECK_TABLES = [byte_check_table(byte) for byte in range(4)]

NO_ERROR = 0
CORRECTED = 1
UNCORRECTABLE = 2


def check_bits(data):
    return (CHECK_TABLES[0][data & 0xFF] ^ CHECK_TABLES[1][data >> 8 & 0xFF]
            ^ CHECK_TABLES[2][data >> 16 & 0xFF] ^ CHECK_TABLES[3][data >> 24 & 0xFF])


def encode(data):
    return (data & MASK32) | check_bits(data & MASK32) << 32


def syndrome(codeword):
    return check_bits(codeword & MASK32) ^ (codeword >> 32 & 0x7F)


def decode(codeword):
    value = syndrome(codeword)
    if value == 0:
        return codeword & MASK32, NO_ERROR
    bit = BIT_OF_SYNDROME.get(value)
    if bit is None:
        return codeword & MASK32, UNCORRECTABLE
    return (codeword ^ (1 << bit)) & MASK32, CORRECTED


# CAPTURE

@dataclass(frozen=True)
class Injection:
    word: int
    mask: int


def capture(record, injections=()):
    if len(record) != SAMPLES:
        raise ValueError(f"a record holds {SAMPLES} samples")
    memory = []
    for word in range(WORDS):
        data = (record[2 * word] & MASK16) | (record[2 * word + 1] & MASK16) << 16
        memory.append(encode(data))

    # Two injectors on one word both apply, in register order.
    for injection in injections:
        memory[injection.word] ^= injection.mask & MASK39
    return memory


# COEFFICIENT REGISTERS

REGISTER_NAMES = ("HP_B0", "HP_C1", "HP_C2", "LP_B0", "LP_B1", "LP_B2",
                  "LP_C1", "LP_C2", "LP_SHIFT")


@dataclass(frozen=True)
class Coefficients:
    hp_b0: int
    hp_c1: int
    hp_c2: int
    lp_b0: int
    lp_b1: int
    lp_b2: int
    lp_c1: int
    lp_c2: int
    lp_shift: int

    def __post_init__(self):
        for name, value in zip(REGISTER_NAMES[:8], self.values()[:8]):
            check_signed(value, 24, name)
        if not 0 <= self.lp_shift <= 15:
            raise ValueError("LP_SHIFT must lie in 0 to 15")

    def values(self):
        return (self.hp_b0, self.hp_c1, self.hp_c2, self.lp_b0, self.lp_b1,
                self.lp_b2, self.lp_c1, self.lp_c2, self.lp_shift)

    def registers(self):
        return [value & MASK24 for value in self.values()[:8]] + [self.lp_shift]

    @classmethod
    def from_registers(cls, registers):
        signed = [to_signed(value, 24) for value in registers[:8]]
        return cls(*signed, registers[8] & 0xF)

    def highpass_float(self):
        return self.hp_b0 / 2**22, self.hp_c1 / 2**30, self.hp_c2 / 2**30

    def lowpass_float(self):
        scale = 2.0 ** (21 + self.lp_shift)
        return (self.lp_b0 / scale, self.lp_b1 / scale, self.lp_b2 / scale,
                self.lp_c1 / 2**21, self.lp_c2 / 2**21)


# LANE ARITHMETIC

def highpass(samples, coefficients, error_feedback=True):
    b0 = coefficients.hp_b0
    c1 = coefficients.hp_c1
    c2 = coefficients.hp_c2

    # Steady state for a constant input, so an offset starts no transient.
    x1 = x2 = samples[0]
    y1 = y2 = 0
    r1 = r2 = 0
    states = []
    for x in samples:
        d = x - 2 * x1 + x2
        v = (b0 * d << 14) + ((2 * y1 - y2) << 30) - c1 * y1 - c2 * y2
        if error_feedback:
            v += 2 * r1 - r2
        if not -(1 << 56) <= v < (1 << 56):
            raise OverflowError(f"V1 = {v} exceeds 57 bits")
        y = (v + (1 << 29)) >> 30
        if y > STATE_MAX:
            y = STATE_MAX
            r = 0
        elif y < STATE_MIN:
            y = STATE_MIN
            r = 0
        else:
            r = v - (y << 30)
        states.append(y)
        x2 = x1
        x1 = x
        y2 = y1
        y1 = y
        r2 = r1
        r1 = r
    return states


def lowpass(inputs, coefficients, error_feedback=True):
    b0 = coefficients.lp_b0
    b1 = coefficients.lp_b1
    b2 = coefficients.lp_b2
    c1 = coefficients.lp_c1
    c2 = coefficients.lp_c2
    shift = coefficients.lp_shift

    x1 = x2 = 0
    y1 = y2 = 0
    r1 = r2 = 0
    states = []
    for x in inputs:
        v = ((b0 * x + b1 * x1 + b2 * x2) >> shift) + ((2 * y1 - y2) << 21) - c1 * y1 - c2 * y2
        if error_feedback:
            v += 2 * r1 - r2
        if not -(1 << 49) <= v < (1 << 49):
            raise OverflowError(f"V2 = {v} exceeds 50 bits")
        y = (v + (1 << 20)) >> 21
        if y > STATE_MAX:
            y = STATE_MAX
            r = 0
        elif y < STATE_MIN:
            y = STATE_MIN
            r = 0
        else:
            r = v - (y << 21)
        states.append(y)
        x2 = x1
        x1 = x
        y2 = y1
        y1 = y
        r2 = r1
        r1 = r
    return states


def output_round(states):
    return [min(max((y + 32) >> 6, -32768), 32767) for y in states]


# A sample is limited when its rounded value lies outside the 16-bit range and
# the lane delivers 32767 or -32768 in its place.
def output_limited(states):
    return [not -32768 <= (y + 32) >> 6 <= 32767 for y in states]


def lane_states(samples, coefficients, error_feedback=True):
    first = highpass(samples, coefficients, error_feedback)
    return lowpass(first, coefficients, error_feedback)


def filter_segment(samples, coefficients, error_feedback=True):
    return output_round(lane_states(samples, coefficients, error_feedback))


def reference_segment(samples, coefficients):
    hb0, hc1, hc2 = coefficients.highpass_float()
    lb0, lb1, lb2, lc1, lc2 = coefficients.lowpass_float()

    x1 = x2 = samples[0]
    y1 = y2 = 0.0
    first = []
    for x in samples:
        y = hb0 * (x - 2 * x1 + x2) + (2 * y1 - y2) - hc1 * y1 - hc2 * y2
        first.append(y)
        x2, x1 = x1, x
        y2, y1 = y1, y

    u1 = u2 = 0.0
    y1 = y2 = 0.0
    second = []
    for u in first:
        y = lb0 * u + lb1 * u1 + lb2 * u2 + (2 * y1 - y2) - lc1 * y1 - lc2 * y2
        second.append(y)
        u2, u1 = u1, u
        y2, y1 = y1, y
    return second


# FILTER PHASE

def segment_addresses(segment, warmup):
    base = SEGMENT_LENGTH * segment
    return [max(0, base + n) for n in range(-warmup, SEGMENT_LENGTH)]


@dataclass
class SegmentOutput:
    outputs: list
    first_error: int
    saturated: int


@dataclass
class FilterResult:
    beats: list
    results: list
    corrected: int
    uncorrected: int
    segments: list
    saturated: int


def pack_result(p2p, rms, segment, window, error, maximum):
    return (p2p | rms << 16 | segment << 40 | window << 44 | int(error) << 47
            | (maximum & MASK16) << 48)


def unpack_result(value):
    return {
        "p2p": value & MASK16,
        "rms": value >> 16 & MASK24,
        "segment": value >> 40 & 0xF,
        "window": value >> 44 & 0x7,
        "error": value >> 47 & 1,
        "max": to_signed(value >> 48, 16),
    }


def window_results(segment, output, window_size):
    results = []
    for window in range(SEGMENT_LENGTH // window_size):
        start = window * window_size
        values = output.outputs[start:start + window_size]
        maximum = max(values)
        minimum = min(values)
        sum_squares = sum(value * value for value in values)
        rms = math.isqrt((sum_squares << 8) // window_size)
        error = output.first_error is not None and output.first_error < start + window_size
        results.append(pack_result(maximum - minimum, rms, segment, window, error, maximum))
    return results


def stream_segment(round_index, word):
    return SEGMENTS_PER_ROUND * round_index + SLOTS * (word % LANES) + word // LANES


def filter_phase(memory, coefficients, warmup, window_log2, error_feedback=True):
    if not 0 <= warmup <= WARMUP_MAX:
        raise ValueError("WARMUP must lie in 0 to 8192")
    window_size = WINDOW_SIZES[window_log2]

    # Decode once per word, then count every read.
    decoded = [decode(codeword) for codeword in memory]

    corrected = 0
    uncorrected = 0
    segments = []
    for segment in range(SEGMENTS):
        samples = []
        first_error = None
        for position, address in enumerate(segment_addresses(segment, warmup)):
            data, status = decoded[address >> 1]
            if status == CORRECTED:
                corrected += 1
            elif status == UNCORRECTABLE:
                uncorrected += 1
                if first_error is None:
                    first_error = position - warmup
            samples.append(to_signed(data >> (16 * (address & 1)), 16))

        # Limits in the warm-up are dropped with it and not counted.
        delivered = lane_states(samples, coefficients, error_feedback)[warmup:]
        saturated = sum(output_limited(delivered))
        segments.append(SegmentOutput(output_round(delivered), first_error, saturated))

    beats = []
    results = []
    for round_index in range(ROUNDS):
        order = [stream_segment(round_index, word) for word in range(SEGMENTS_PER_ROUND)]
        for n in range(SEGMENT_LENGTH):
            beat = 0
            for word, segment in enumerate(order):
                beat |= (segments[segment].outputs[n] & MASK16) << (16 * word)
            beats.append(beat)
        per_segment = [window_results(segment, segments[segment], window_size) for segment in order]
        for window in range(SEGMENT_LENGTH // window_size):
            results.extend(column[window] for column in per_segment)

    saturated = sum(segment.saturated for segment in segments)
    return FilterResult(beats, results, corrected, uncorrected, segments, saturated)


def run(record, coefficients, warmup, window_log2, injections=(), error_feedback=True):
    memory = capture(record, injections)
    return filter_phase(memory, coefficients, warmup, window_log2, error_feedback)
