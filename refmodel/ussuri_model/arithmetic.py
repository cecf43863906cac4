from pathlib import Path

import numpy as np

ELEMENTS = 8
ELEMENTS_PER_CONVERTER = 4
CONVERTERS = 2
BRANCHES = 16
TAPS = 8
PROTOTYPE_LENGTH = BRANCHES * TAPS
SUBBANDS = 8
BEAMS = 2
BANKS = 2
POINTINGS = 128

SAMPLE_WIDTH = 12
BRANCH_WIDTH = 18
COEFFICIENT_WIDTH = 18
SUBBAND_WIDTH = 16
WEIGHT_WIDTH = 17
BEAM_WIDTH = 12
TIMESTAMP_WIDTH = 48

DC_SHIFT = 12
FILTER_SHIFT = 11
DFT_SHIFT = 19
BEAM_SHIFT_BASE = 16
WINDOW_SAMPLES = PROTOTYPE_LENGTH

COSINE = (16384, 15137, 11585, 6270, 0, -6270, -11585, -15137)
SINE = (0, 6270, 11585, 15137, 16384, 15137, 11585, 6270)
TWIDDLE_COSINE = np.array(COSINE + tuple(-value for value in COSINE), dtype=np.int64)
TWIDDLE_SINE = np.array(SINE + tuple(-value for value in SINE), dtype=np.int64)

COEFFICIENT_FILE = Path(__file__).resolve().parent.parent / "generated" / "prototype_coefficients.txt"


def signed_limits(width):
    return -(1 << (width - 1)), (1 << (width - 1)) - 1


def rq(accumulator, shift, width):
    """Round half up by ``shift`` bits, then saturate to ``width`` bits.

    Returns the result and a boolean array that is true where it was clamped.
    """
    accumulator = np.asarray(accumulator, dtype=np.int64)
    if shift > 0:
        accumulator = (accumulator + (1 << (shift - 1))) >> shift
    low, high = signed_limits(width)
    result = np.clip(accumulator, low, high)
    return result, result != accumulator


def to_unsigned(value, width):
    return int(value) & ((1 << width) - 1)


def to_signed(value, width):
    value = int(value) & ((1 << width) - 1)
    return value - (1 << width) if value >> (width - 1) else value


def check_range(name, values, width):
    values = np.asarray(values)
    low, high = signed_limits(width)
    if values.size and (values.min() < low or values.max() > high):
        raise ValueError(f"{name} outside the {width}-bit signed range")


def load_coefficients(path=COEFFICIENT_FILE):
    values = []
    for line in Path(path).read_text().splitlines():
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        values.append(int(text))
    if len(values) != PROTOTYPE_LENGTH:
        raise ValueError(f"{path}: {len(values)} coefficients, expected {PROTOTYPE_LENGTH}")
    coefficients = np.array(values, dtype=np.int64)
    check_range("prototype coefficient", coefficients, COEFFICIENT_WIDTH)
    return coefficients


_coefficients = None


def prototype_coefficients():
    global _coefficients
    if _coefficients is None:
        _coefficients = load_coefficients()
    return _coefficients.copy()
