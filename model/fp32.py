"""IEEE 754 binary32 fused multiply-add, exact in integers."""

CANONICAL_NAN = 0x7FC00000
POSITIVE_ZERO = 0x00000000
NEGATIVE_ZERO = 0x80000000
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000


def is_nan(bits):
    return (bits & 0x7F800000) == 0x7F800000 and (bits & 0x007FFFFF) != 0


def is_infinity(bits):
    return (bits & 0x7FFFFFFF) == 0x7F800000


def is_zero(bits):
    return (bits & 0x7FFFFFFF) == 0


def decode(bits):
    """Finite value as (sign, integer significand, exponent of its last bit)."""
    sign = bits >> 31
    exponent_field = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent_field == 0:
        return sign, fraction, -149
    return sign, fraction | 0x800000, exponent_field - 150


def round_to_binary32(sign, significand, exponent):
    """Round sign * significand * 2^exponent (significand > 0) to nearest even."""
    leading = exponent + significand.bit_length() - 1
    quantum = max(leading - 23, -149)
    shift = quantum - exponent
    if shift <= 0:
        rounded = significand << -shift
    else:
        rounded = significand >> shift
        remainder = significand & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and rounded & 1):
            rounded += 1
    if rounded == 1 << 24:
        rounded >>= 1
        quantum += 1
    if rounded == 0:
        return sign << 31
    if rounded < 1 << 23:
        return (sign << 31) | rounded
    exponent_field = quantum + 150
    if exponent_field >= 255:
        return (sign << 31) | POSITIVE_INFINITY
    return (sign << 31) | (exponent_field << 23) | (rounded - (1 << 23))


def fma(a, b, c):
    """a * b + c with one rounding. Operands and result are 32-bit patterns."""
    if is_nan(a) or is_nan(b) or is_nan(c):
        return CANONICAL_NAN
    product_sign = (a ^ b) >> 31
    if is_infinity(a) or is_infinity(b):
        if is_zero(a) or is_zero(b):
            return CANONICAL_NAN
        if is_infinity(c) and (c >> 31) != product_sign:
            return CANONICAL_NAN
        return (product_sign << 31) | POSITIVE_INFINITY
    if is_infinity(c):
        return c

    _, a_significand, a_exponent = decode(a)
    _, b_significand, b_exponent = decode(b)
    c_sign, c_significand, c_exponent = decode(c)
    product = a_significand * b_significand
    product_exponent = a_exponent + b_exponent

    if product == 0 and c_significand == 0:
        # Both terms zero: equal signs keep the sign, opposite signs give +0.
        return (product_sign << 31) if product_sign == c_sign else POSITIVE_ZERO

    low = min(product_exponent, c_exponent)
    product_term = product << (product_exponent - low)
    c_term = c_significand << (c_exponent - low)
    total = (-product_term if product_sign else product_term) + (-c_term if c_sign else c_term)
    if total == 0:
        return POSITIVE_ZERO
    return round_to_binary32(1 if total < 0 else 0, abs(total), low)
