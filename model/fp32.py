import struct

NAN = 0x7FC00000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
SIGN = 0x80000000
ONE = 0x3F800000
TWO = 0x40000000

FIX_MIN = -(1 << 23)
FIX_MAX = (1 << 23) - 1


def f2b(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def b2f(bits):
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


def sign_of(bits):
    return (bits >> 31) & 1


def exponent_field(bits):
    return (bits >> 23) & 0xFF


def fraction_field(bits):
    return bits & 0x7FFFFF


def is_nan(bits):
    return exponent_field(bits) == 0xFF and fraction_field(bits) != 0


def is_inf(bits):
    return exponent_field(bits) == 0xFF and fraction_field(bits) == 0


def is_zero(bits):
    # exponent field zero counts as zero, subnormals included
    return exponent_field(bits) == 0


def neg(bits):
    return (bits ^ SIGN) & 0xFFFFFFFF


def zero(sign):
    return SIGN if sign else 0


def infinity(sign):
    return NEG_INF if sign else POS_INF


def unpack(bits):
    # finite nonzero only: value = (-1)^sign * mantissa * 2^power
    return sign_of(bits), fraction_field(bits) | 0x800000, exponent_field(bits) - 150


def round_integer(magnitude, shift):
    # rne(magnitude / 2^shift), shift >= 0
    if shift <= 0:
        return magnitude << -shift
    quotient = magnitude >> shift
    remainder = magnitude & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def pack(sign, magnitude, power):
    # round magnitude * 2^power (magnitude > 0) to binary32, unbounded exponent first
    length = magnitude.bit_length()
    shift = length - 24
    mantissa = round_integer(magnitude, shift)
    if mantissa >> 24:
        mantissa >>= 1
        shift += 1
    biased = power + shift + 23 + 127
    if biased < 1:
        return zero(sign)
    if biased >= 255:
        return infinity(sign)
    return (sign << 31) | (biased << 23) | (mantissa & 0x7FFFFF)


def fmul(a, b):
    a &= 0xFFFFFFFF
    b &= 0xFFFFFFFF
    sign = sign_of(a) ^ sign_of(b)
    if is_nan(a) or is_nan(b):
        return NAN
    if is_inf(a) or is_inf(b):
        if is_zero(a) or is_zero(b):
            return NAN
        return infinity(sign)
    if is_zero(a) or is_zero(b):
        return zero(sign)
    _, mant_a, pow_a = unpack(a)
    _, mant_b, pow_b = unpack(b)
    return pack(sign, mant_a * mant_b, pow_a + pow_b)


def fadd(a, b):
    a &= 0xFFFFFFFF
    b &= 0xFFFFFFFF
    if is_nan(a) or is_nan(b):
        return NAN
    if is_inf(a) and is_inf(b):
        return a if a == b else NAN
    if is_inf(a):
        return a
    if is_inf(b):
        return b
    if is_zero(a) and is_zero(b):
        return SIGN if sign_of(a) and sign_of(b) else 0
    if is_zero(a):
        return pack(*unpack(b))
    if is_zero(b):
        return pack(*unpack(a))
    sign_a, mant_a, pow_a = unpack(a)
    sign_b, mant_b, pow_b = unpack(b)
    low = min(pow_a, pow_b)
    total = (-1) ** sign_a * (mant_a << (pow_a - low)) + (-1) ** sign_b * (mant_b << (pow_b - low))
    if total == 0:
        return 0
    return pack(1 if total < 0 else 0, abs(total), low)


def fsub(a, b):
    return fadd(a, neg(b))


def recip_seed(index):
    # floor(65536 / (257 + 2i) + 1/2)
    divisor = 257 + 2 * index
    return (2 * 65536 + divisor) // (2 * divisor)


def recip(d):
    d &= 0xFFFFFFFF
    sign = sign_of(d)
    if is_nan(d):
        return NAN
    if is_zero(d):
        return infinity(sign)
    if is_inf(d):
        return zero(sign)
    fraction = fraction_field(d)
    power = exponent_field(d) - 127
    mantissa = (127 << 23) | fraction

    seed = recip_seed(fraction >> 16)
    y0 = pack(0, seed, -8)
    y1 = fmul(y0, fsub(TWO, fmul(mantissa, y0)))
    y2 = fmul(y1, fsub(TWO, fmul(mantissa, y1)))

    biased = exponent_field(y2) - power
    if biased <= 0:
        return zero(sign)
    return (sign << 31) | (biased << 23) | fraction_field(y2)


def int_to_fp(n):
    if n == 0:
        return 0
    return pack(1 if n < 0 else 0, abs(n), 0)


def snap(p):
    # fix is the 24-bit field as a signed int and means nothing while bad is set
    p &= 0xFFFFFFFF
    if is_nan(p) or is_inf(p):
        return 0, 1
    if is_zero(p):
        return 0, 0
    sign, mantissa, power = unpack(p)
    power += 8
    magnitude = round_integer(mantissa, -power) if power < 0 else mantissa << power
    value = -magnitude if sign else magnitude
    bad = 0 if FIX_MIN <= value <= FIX_MAX else 1
    wrapped = ((value + (1 << 23)) & 0xFFFFFF) - (1 << 23)
    return wrapped, bad


def to_fraction(bits):
    from fractions import Fraction
    if is_nan(bits) or is_inf(bits):
        return None
    if is_zero(bits):
        return Fraction(0)
    sign, mantissa, power = unpack(bits)
    value = Fraction(mantissa) * Fraction(2) ** power
    return -value if sign else value
