import struct
from fractions import Fraction

QNAN = 0x7FC00000
POS_ZERO = 0x00000000
NEG_ZERO = 0x80000000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
ONE = 0x3F800000
MINUS_ONE = 0xBF800000

_SIGNIFICAND_BITS = 24
_MIN_EXPONENT = -126   # exponent of the smallest normal number
_BIAS = 127

# DECODE

_ZERO, _FINITE, _INF, _NAN = range(4)


def _decode(bits):
    """Return (kind, sign, mantissa, exponent) with value mantissa * 2**exponent."""
    bits &= 0xFFFFFFFF
    sign = bits >> 31
    field = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if field == 0xFF:
        return (_NAN if fraction else _INF), sign, 0, 0
    if field == 0:
        return _ZERO, sign, 0, 0
    return _FINITE, sign, fraction | 0x800000, field - _BIAS - 23


def _zero(sign):
    return NEG_ZERO if sign else POS_ZERO


def _inf(sign):
    return NEG_INF if sign else POS_INF


# ROUNDING

def _round(sign, magnitude, exponent, sticky=False):
    """Round sign * (magnitude + s) * 2**exponent once to 24 bits, RNE.

    The sticky flag stands for a nonzero remainder below the last bit of
    magnitude, which must then hold at least 25 significant bits.
    """
    if magnitude == 0:
        return _zero(sign)
    if sticky:
        magnitude = (magnitude << 1) | 1
        exponent -= 1
    length = magnitude.bit_length()
    if length > _SIGNIFICAND_BITS:
        shift = length - _SIGNIFICAND_BITS
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
            if kept >> _SIGNIFICAND_BITS:
                kept >>= 1
                shift += 1
        magnitude = kept
        exponent += shift
    else:
        magnitude <<= _SIGNIFICAND_BITS - length
        exponent -= _SIGNIFICAND_BITS - length

    leading = exponent + _SIGNIFICAND_BITS - 1
    if leading < _MIN_EXPONENT:
        return _zero(sign)
    if leading > 127:
        return _inf(sign)
    field = leading + _BIAS
    return (sign << 31) | (field << 23) | (magnitude & 0x7FFFFF)


# OPERATIONS

def fma(a, b, c):
    """a * b + c, exact and rounded once."""
    kind_a, sign_a, mant_a, exp_a = _decode(a)
    kind_b, sign_b, mant_b, exp_b = _decode(b)
    kind_c, sign_c, mant_c, exp_c = _decode(c)
    if _NAN in (kind_a, kind_b, kind_c):
        return QNAN
    sign_p = sign_a ^ sign_b

    # infinities
    if kind_a == _INF or kind_b == _INF:
        if kind_a == _ZERO or kind_b == _ZERO:
            return QNAN
        if kind_c == _INF and sign_c != sign_p:
            return QNAN
        return _inf(sign_p)
    if kind_c == _INF:
        return _inf(sign_c)

    # zero terms
    if kind_a == _ZERO or kind_b == _ZERO:
        if kind_c == _ZERO:
            return _zero(sign_p if sign_p == sign_c else 0)
        return c & 0xFFFFFFFF
    mant_p = mant_a * mant_b
    exp_p = exp_a + exp_b
    if kind_c == _ZERO:
        return _round(sign_p, mant_p, exp_p)

    # exact sum on a common exponent
    exponent = min(exp_p, exp_c)
    total = (mant_p << (exp_p - exponent)) * (-1 if sign_p else 1)
    total += (mant_c << (exp_c - exponent)) * (-1 if sign_c else 1)
    if total == 0:
        return POS_ZERO
    return _round(1 if total < 0 else 0, abs(total), exponent)


def mul(a, b):
    return fma(a, b, NEG_ZERO)


def add(s, v, c):
    """s * v + c for s = +1 or -1."""
    if s not in (1, -1):
        raise ValueError("s must be +1 or -1")
    return fma(ONE if s == 1 else MINUS_ONE, v, c)


def neg(a):
    return (a ^ 0x80000000) & 0xFFFFFFFF


def accepted_pivot(d):
    field = (d >> 23) & 0xFF
    return (d >> 31) & 1 == 0 and 1 <= field <= 252


def recip(d):
    """1/d rounded to nearest even.

    Only accepted pivots are defined by the block. Other inputs follow the
    same number format (NaN stays NaN, zero gives infinity, infinity zero).
    """
    kind, sign, mant, exp = _decode(d)
    if kind == _NAN:
        return QNAN
    if kind == _ZERO:
        return _inf(sign)
    if kind == _INF:
        return _zero(sign)
    # 1 / (mant * 2**exp) = (2**extra / mant) * 2**(-exp - extra)
    extra = 2 * _SIGNIFICAND_BITS + 2
    quotient, remainder = divmod(1 << extra, mant)
    return _round(sign, quotient, -exp - extra, remainder != 0)


# CONVERSION

def from_fraction(value):
    """Round an exact rational value to FP32 by the block's rules."""
    value = Fraction(value)
    if value == 0:
        return POS_ZERO
    sign = 1 if value < 0 else 0
    value = abs(value)
    numerator, denominator = value.numerator, value.denominator
    # scale so that the integer quotient has at least 26 bits
    shift = 26 + denominator.bit_length() - numerator.bit_length()
    if shift >= 0:
        quotient, remainder = divmod(numerator << shift, denominator)
    else:
        quotient, remainder = divmod(numerator, denominator << -shift)
    return _round(sign, quotient, -shift, remainder != 0)


def from_float(x):
    """Python float to FP32 bits, rounded once by the block's rules."""
    x = float(x)
    if x != x:
        return QNAN
    if x in (float("inf"), float("-inf")):
        return POS_INF if x > 0 else NEG_INF
    if x == 0.0:
        return NEG_ZERO if struct.pack(">d", x)[0] & 0x80 else POS_ZERO
    return from_fraction(Fraction(x))


def to_float(bits):
    return struct.unpack(">f", struct.pack(">I", bits & 0xFFFFFFFF))[0]


def to_fraction(bits):
    """Exact value of finite bits, with the block's flush of subnormal inputs."""
    kind, sign, mant, exp = _decode(bits)
    if kind in (_NAN, _INF):
        raise ValueError("not finite: %08x" % bits)
    if kind == _ZERO:
        return Fraction(0)
    value = Fraction(mant) * (Fraction(2) ** exp)
    return -value if sign else value


def is_nan(bits):
    return _decode(bits)[0] == _NAN


def is_finite(bits):
    return _decode(bits)[0] in (_ZERO, _FINITE)
