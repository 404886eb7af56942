import cmath
import math

from jtf_model import Coefficients

BUTTERWORTH = 1 / math.sqrt(2)


def quantize(value, fraction_bits, name):
    code = math.floor(value * 2**fraction_bits + 0.5)
    if not -(1 << 23) <= code < (1 << 23):
        raise ValueError(f"{name} = {value:.6g} is outside the 24-bit register range "
                         f"with {fraction_bits} fraction bits")
    return code


# BILINEAR DESIGN
#
# The corner is the natural frequency of the analog prototype, given as a
# fraction of the sample rate. It is prewarped, so the digital section has its
# natural frequency exactly at the corner. For Butterworth damping it is also
# the 3 dB point.

def highpass_design(corner, damping=BUTTERWORTH):
    k = math.tan(math.pi * corner)
    denominator = 1 + 2 * damping * k + k * k
    b0 = 1 / denominator

    # Offsets from the double pole at z = 1, formed without the cancellation
    # of a1 + 2 and a2 - 1.
    c1 = (4 * k * k + 4 * damping * k) / denominator
    c2 = -4 * damping * k / denominator
    return b0, c1, c2


def lowpass_design(corner):
    k = math.tan(math.pi * corner)
    denominator = 1 + math.sqrt(2) * k + k * k
    b0 = k * k / denominator
    c1 = (4 * k * k + 2 * math.sqrt(2) * k) / denominator
    c2 = -2 * math.sqrt(2) * k / denominator
    return (b0, 2 * b0, b0), c1, c2


# QUANTIZATION

def highpass_registers(corner, damping=BUTTERWORTH):
    b0, c1, c2 = highpass_design(corner, damping)
    return (quantize(b0, 22, "HP_B0"), quantize(c1, 30, "HP_C1"),
            quantize(c2, 30, "HP_C2"))


def numerator_shift(numerator):
    # The largest shift that keeps every numerator coefficient in 24 bits, so
    # a narrow low-pass keeps its most significant bits.
    for shift in range(15, -1, -1):
        scale = 2 ** (21 + shift)
        if all(-(1 << 23) <= math.floor(b * scale + 0.5) < (1 << 23) for b in numerator):
            return shift
    raise ValueError("low-pass numerator does not fit with LP_SHIFT = 0")


def lowpass_registers(numerator, c1, c2):
    shift = numerator_shift(numerator)
    codes = [quantize(b, 21 + shift, f"LP_B{index}") for index, b in enumerate(numerator)]
    return (*codes, quantize(c1, 21, "LP_C1"), quantize(c2, 21, "LP_C2"), shift)


def passthrough_registers():
    return lowpass_registers((1.0, 0.0, 0.0), 2.0, -1.0)


def coefficient_set(highpass_divider, lowpass_divider=None, damping=BUTTERWORTH):
    highpass = highpass_registers(1 / highpass_divider, damping)
    if lowpass_divider is None:
        lowpass = passthrough_registers()
    else:
        numerator, c1, c2 = lowpass_design(1 / lowpass_divider)
        lowpass = lowpass_registers(numerator, c1, c2)
    return Coefficients(*highpass, *lowpass)


# Corners as divisions of the UI rate. None is the pass-through low-pass.
SETS = {
    "hp4000_lp20": (4000, 20),
    "hp5000_lp100": (5000, 100),
    "hp6000_lp10": (6000, 10),
    "hp1667_lp10": (1667, 10),
    "hp5000_lpthrough": (5000, None),
}


def standard_sets():
    return {name: coefficient_set(*dividers) for name, dividers in SETS.items()}


# RESPONSES

def analog_highpass(frequency, corner, damping=BUTTERWORTH):
    s = 1j * frequency / corner
    return s * s / (s * s + 2 * damping * s + 1)


def analog_lowpass(frequency, corner):
    s = 1j * frequency / corner
    return 1 / (s * s + math.sqrt(2) * s + 1)


def prewarped(frequency):
    return math.tan(math.pi * frequency) / math.pi


def quantized_highpass(coefficients, frequency):
    b0, c1, c2 = coefficients.highpass_float()
    z = cmath.exp(-2j * math.pi * frequency)
    return b0 * (1 - z) ** 2 / ((1 - z) ** 2 + c1 * z + c2 * z * z)


def quantized_lowpass(coefficients, frequency):
    b0, b1, b2, c1, c2 = coefficients.lowpass_float()
    z = cmath.exp(-2j * math.pi * frequency)
    return (b0 + b1 * z + b2 * z * z) / ((1 - z) ** 2 + c1 * z + c2 * z * z)
