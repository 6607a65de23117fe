"""Fixed-point primitives of the PFB (Q2.21 operands, 48-bit accumulators)."""

FRAC = 21
ONE = 1 << FRAC


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def saturates(value, bits):
    return sat(value, bits) != value


def rnd_flag(value, shift):
    """Divide by 2^shift, round half to even, saturate to 24 bits; also return the saturation flag."""
    if shift > 0:
        quotient = value >> shift
        remainder = value - (quotient << shift)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and quotient & 1):
            quotient += 1
    else:
        quotient = value
    result = sat(quotient, 24)
    return result, result != quotient


def rnd(value, shift):
    return rnd_flag(value, shift)[0]


def mul(a, b):
    return rnd(a * b, FRAC)


def sat48(value):
    return sat(value, 48)


def add24(a, b):
    return sat(a + b, 24)


def sub24(a, b):
    return sat(a - b, 24)


def neg24(a):
    return sat(-a, 24)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_fixed(x):
    """Nearest Q2.21 integer of a real number, saturated."""
    return sat(int(round(x * ONE)), 24)


def to_real(value):
    return value / ONE
