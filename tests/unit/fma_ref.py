#!/usr/bin/env python3
"""Exact FP32 fused multiply-add reference and vector generator for fma_pipe."""

import argparse
import random
import sys
from fractions import Fraction

QUIET_NAN = 0x7FC00000
INFINITY = 0x7F800000
MAX_FINITE = 0x7F7FFFFF


def fields(bits):
    return bits >> 31, (bits >> 23) & 0xFF, bits & 0x7FFFFF


def encode(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def is_nan(bits):
    return (bits & 0x7F800000) == INFINITY and (bits & 0x7FFFFF) != 0


def is_infinite(bits):
    return (bits & 0x7FFFFFFF) == INFINITY


def is_zero(bits):
    return (bits & 0x7FFFFFFF) == 0


def value(bits):
    sign, exponent, fraction = fields(bits)
    if exponent == 0:
        magnitude = Fraction(fraction, 1 << 149)
    else:
        magnitude = Fraction((1 << 23) | fraction) * Fraction(2) ** (exponent - 150)
    return -magnitude if sign else magnitude


def round_to_binary32(exact):
    """Round a nonzero Fraction to nearest even, with subnormals and overflow."""
    sign = 1 if exact < 0 else 0
    numerator, denominator = abs(exact).numerator, abs(exact).denominator

    # floor(log2(|exact|))
    exponent = numerator.bit_length() - denominator.bit_length()
    if (numerator << max(0, -exponent)) < (denominator << max(0, exponent)):
        exponent -= 1

    ulp = max(exponent, -126) - 23
    scaled_numerator = numerator << max(0, -ulp)
    scaled_denominator = denominator << max(0, ulp)
    quotient, remainder = divmod(scaled_numerator, scaled_denominator)
    if 2 * remainder > scaled_denominator or (2 * remainder == scaled_denominator and quotient & 1):
        quotient += 1
    if quotient == 1 << 24:
        quotient >>= 1
        ulp += 1

    if quotient < 1 << 23:
        return encode(sign, 0, quotient)
    biased = ulp + 23 + 127
    if biased >= 255:
        return encode(sign, 255, 0)
    return encode(sign, biased, quotient - (1 << 23))


def fma(a, b, c):
    if is_nan(a) or is_nan(b) or is_nan(c):
        return QUIET_NAN
    product_sign = (a ^ b) >> 31
    c_sign = c >> 31
    if (is_infinite(a) and is_zero(b)) or (is_infinite(b) and is_zero(a)):
        return QUIET_NAN
    if is_infinite(a) or is_infinite(b):
        if is_infinite(c) and c_sign != product_sign:
            return QUIET_NAN
        return encode(product_sign, 255, 0)
    if is_infinite(c):
        return encode(c_sign, 255, 0)

    exact = value(a) * value(b) + value(c)
    if exact == 0:
        return encode(product_sign if product_sign == c_sign else 0, 0, 0)
    return round_to_binary32(exact)


def from_fraction(exact):
    """Bits of a Fraction that must be exactly representable, else None."""
    if exact == 0:
        return 0
    bits = round_to_binary32(exact)
    if is_infinite(bits) or value(bits) != exact:
        return None
    return bits


# Vector generators, each returns (a, b, c)

def random_sign(rng):
    return rng.getrandbits(1)


def normal(rng, low=1, high=254):
    return encode(random_sign(rng), rng.randint(low, high), rng.getrandbits(23))


def subnormal(rng):
    # Short and full-length fractions both matter for the alignment
    fraction = rng.getrandbits(rng.choice((1, 4, 12, 23))) or 1
    return encode(random_sign(rng), 0, fraction)


def product_exponent(a, b):
    """Biased exponent of the exact product, unclamped."""
    product = abs(value(a) * value(b))
    if product == 0:
        return 1
    numerator, denominator = product.numerator, product.denominator
    exponent = numerator.bit_length() - denominator.bit_length()
    if (numerator << max(0, -exponent)) < (denominator << max(0, exponent)):
        exponent -= 1
    return exponent + 127


def near_product(rng, a, b, spread):
    """An addend whose exponent lies within spread of the product's."""
    exponent = product_exponent(a, b) + rng.randint(-spread, spread)
    exponent = min(max(exponent, 1), 254)
    return normal(rng, exponent, exponent)


def gen_random_normal(rng):
    a = normal(rng, 97, 157)
    b = normal(rng, 97, 157)
    return a, b, near_product(rng, a, b, rng.choice((2, 30, 60)))


def gen_random_bits(rng):
    return rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32)


def gen_subnormal_input(rng):
    choice = rng.randrange(4)
    a = subnormal(rng)
    b = normal(rng, 127, 254) if choice < 3 else subnormal(rng)
    if choice == 0:
        c = near_product(rng, a, b, 30)
    elif choice == 1:
        c = subnormal(rng)
    elif choice == 2:
        c = normal(rng)
    else:
        c = rng.choice((subnormal(rng), 0, 0x80000000, normal(rng, 1, 10)))
    if rng.getrandbits(1):
        a, b = b, a
    return a, b, c


def gen_subnormal_result(rng):
    # Product between 2^-155 and 2^-120
    target = rng.randint(-155, -120)
    a_exponent = rng.randint(1, target + 253)
    b_exponent = max(target + 254 - a_exponent, 1)
    a = normal(rng, a_exponent, a_exponent)
    b = normal(rng, b_exponent, b_exponent)
    c = rng.choice((0, 0x80000000, subnormal(rng), normal(rng, 1, 4)))
    return a, b, c


def gen_zeros(rng):
    def pick():
        return rng.choice((0, 0x80000000, 0, 0x80000000, normal(rng), subnormal(rng)))
    return pick(), pick(), pick()


def gen_special(rng):
    def pick():
        return rng.choice((
            INFINITY, INFINITY | 0x80000000,
            encode(random_sign(rng), 255, (1 << 22) | rng.getrandbits(22)),
            encode(random_sign(rng), 255, rng.getrandbits(22) or 1),
            0, 0x80000000, normal(rng), subnormal(rng)))
    return pick(), pick(), pick()


def short_normal(rng, low, high, bits):
    """A normal value whose significand has at most bits significant bits."""
    fraction = rng.getrandbits(bits - 1) << (24 - bits)
    return encode(random_sign(rng), rng.randint(low, high), fraction)


def gen_exact_cancellation(rng):
    while True:
        a = short_normal(rng, 90, 164, rng.randint(1, 12))
        b = short_normal(rng, 90, 164, rng.randint(1, 12))
        c = from_fraction(-value(a) * value(b))
        if c is not None:
            return a, b, c


def gen_massive_cancellation(rng):
    a = normal(rng, 80, 174)
    b = normal(rng, 80, 174)
    product = round_to_binary32(value(a) * value(b))
    # Nudge the rounded product by a few ulps in either direction
    magnitude = product & 0x7FFFFFFF
    if magnitude < INFINITY:
        magnitude = max(0, magnitude + rng.randint(-2, 2))
    return a, b, (product & 0x80000000) ^ 0x80000000 | magnitude


def gen_tie(rng):
    while True:
        choice = rng.randrange(3)
        if choice == 0:
            # Odd 25-bit product of two short significands, no addend
            x = rng.randrange(1 << 12, 1 << 13) | 1
            y = rng.randrange(1 << 11, 1 << 13) | 1
            if (x * y).bit_length() != 25:
                continue
            a = encode(random_sign(rng), 127 + x.bit_length() - 1 + rng.randint(-40, 40),
                       (x << (24 - x.bit_length())) & 0x7FFFFF)
            b = encode(random_sign(rng), 127 + y.bit_length() - 1 + rng.randint(-40, 40),
                       (y << (24 - y.bit_length())) & 0x7FFFFF)
            return a, b, rng.choice((0, 0x80000000))

        if choice == 1:
            # Full product, with an addend that moves it onto the nearest halfway point
            a = normal(rng, 60, 190)
            b = normal(rng, 60, 190)
            if rng.randrange(4) == 0:
                a = subnormal(rng)
            product = value(a) * value(b)
            ulp = max(product_exponent(a, b) - 127, -126) - 23
            steps = abs(product) // Fraction(2) ** ulp
            target = Fraction(2 * steps + 1) * Fraction(2) ** (ulp - 1)
            c = from_fraction((target if product > 0 else -target) - product)
            if c is None:
                continue
            return a, b, c

        # Addend larger than the product, which supplies the half ulp
        ulp = rng.randint(-149, 100)
        target = Fraction(2 * rng.randrange(1 << 23, 1 << 24) + 1) * Fraction(2) ** (ulp - 1)
        if ulp == -149 and rng.getrandbits(1):
            target = Fraction(2 * rng.randrange(0, 1 << 23) + 1) * Fraction(2) ** (ulp - 1)
        c_exponent = rng.randint(max(1, ulp + 148), min(254, ulp + 151))
        c = encode(random_sign(rng), c_exponent, rng.getrandbits(23))
        p = from_fraction(target - value(c))
        if p is None or p == 0:
            continue
        scale = rng.randint(-20, 20)
        a = from_fraction(value(p) * Fraction(2) ** scale)
        b = from_fraction(Fraction(2) ** -scale)
        if a is None or b is None:
            continue
        if rng.getrandbits(1):
            a, b = a ^ 0x80000000, b ^ 0x80000000
        if rng.getrandbits(1):
            a, b = b, a
        return a, b, c


def gen_overflow(rng):
    choice = rng.randrange(3)
    if choice == 0:
        # Product from 2^125 upward
        a = normal(rng, 180, 254)
        b = normal(rng, 379 - ((a >> 23) & 0xFF), 254)
        return a, b, rng.choice((0, normal(rng), normal(rng, 250, 254)))
    if choice == 1:
        # Largest finite value plus part of its ulp (2^104)
        c = MAX_FINITE | (random_sign(rng) << 31)
        a = encode(c >> 31, rng.randint(100, 106) + 127 - 10, rng.getrandbits(23))
        b = encode(0, 127 + 10, 0)
        return a, b, c
    a = normal(rng, 200, 254)
    b = encode(random_sign(rng), rng.randint(120, 135), rng.getrandbits(23))
    return a, b, normal(rng, 240, 254)


def gen_underflow(rng):
    choice = rng.randrange(3)
    if choice == 0:
        # Product near 2^-150, the halfway point to the smallest subnormal
        a = encode(random_sign(rng), 127 - 75 + rng.randint(-1, 1),
                   rng.choice((0, 1, rng.getrandbits(23))))
        b = encode(random_sign(rng), 127 - 75, rng.choice((0, 0x7FFFFF, rng.getrandbits(23))))
        return a, b, rng.choice((0, 0x80000000))
    if choice == 1:
        # Product far below any subnormal
        a = normal(rng, 1, 40)
        b = normal(rng, 1, 40)
        return a, b, rng.choice((0, 0x80000000, subnormal(rng)))
    # Subnormal sum from cancellation of normals
    target = rng.randint(-126, -110)
    a_exponent = rng.randint(40, 60)
    a = normal(rng, a_exponent, a_exponent)
    b_exponent = target + 254 - a_exponent
    b = normal(rng, b_exponent, b_exponent)
    product = round_to_binary32(value(a) * value(b))
    magnitude = max(0, (product & 0x7FFFFFFF) + rng.randint(-300, 300))
    return a, b, (product & 0x80000000) ^ 0x80000000 | magnitude


def gen_far_addend(rng):
    a = normal(rng, 60, 190)
    b = normal(rng, 60, 190)
    center = product_exponent(a, b)
    distance = rng.choice((rng.randint(20, 30), rng.randint(24, 80), rng.randint(80, 250)))
    exponent = center + distance if rng.getrandbits(1) else center - distance
    exponent = min(max(exponent, 1), 254)
    fraction = rng.choice((0, 0x7FFFFF, rng.getrandbits(23)))
    return a, b, encode(random_sign(rng), exponent, fraction)


CATEGORIES = [
    ("normal", gen_random_normal, 60000),
    ("bits", gen_random_bits, 40000),
    ("subnormal_in", gen_subnormal_input, 20000),
    ("subnormal_out", gen_subnormal_result, 20000),
    ("zero", gen_zeros, 5000),
    ("special", gen_special, 5000),
    ("cancel", gen_exact_cancellation, 10000),
    ("massive", gen_massive_cancellation, 15000),
    ("tie", gen_tie, 15000),
    ("overflow", gen_overflow, 10000),
    ("underflow", gen_underflow, 10000),
    ("far", gen_far_addend, 20000),
]

# Every combination of these magnitudes and both signs in a, b and c
EDGE_MAGNITUDES = [
    0x00000000, 0x00000001, 0x00000003, 0x007FFFFF, 0x00800000, 0x00800001,
    0x1A000000, 0x1A7FFFFF, 0x33800000, 0x3F7FFFFF, 0x3F800000, 0x3F800001,
    0x3FC00000, 0x4B800000, 0x5F800000, 0x7F7FFFFF, 0x7F800000, 0x7FC00000,
]


def edge_cases():
    values = EDGE_MAGNITUDES + [m | 0x80000000 for m in EDGE_MAGNITUDES]
    return [(a, b, c) for a in values for b in values for c in values]


# Hand-picked cases
DIRECTED = [
    (0x00000000, 0x00000000, 0x00000000),
    (0x80000000, 0x00000000, 0x80000000),
    (0x80000000, 0x00000000, 0x00000000),
    (0x3F800000, 0x3F800000, 0xBF800000),
    (0x7F800000, 0x00000000, 0x3F800000),
    (0x7F800000, 0x3F800000, 0xFF800000),
    (0x7F7FFFFF, 0x3F800000, 0x73800000),
    (0x7F7FFFFF, 0x3F800000, 0x737FFFFF),
    (0x00000001, 0x3F000000, 0x00000000),
    (0x00000001, 0x3F000001, 0x00000000),
    (0x00000003, 0x3F000000, 0x00000000),
    (0x00800000, 0x3F7FFFFF, 0x00000000),
    (0x007FFFFF, 0x3F800001, 0x00000000),
    (0x3F800001, 0x3F800001, 0xBF800002),
    (0x4B800000, 0x3F800000, 0x3F800000),
    (0x4B800001, 0x3F800000, 0x3F800000),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--scale", type=float, default=1.0, help="multiplies every category count")
    parser.add_argument("output")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    total = 0
    with open(args.output, "w") as out:
        for a, b, c in DIRECTED:
            out.write(f"{a:08x} {b:08x} {c:08x} {fma(a, b, c):08x} directed\n")
            total += 1
        for a, b, c in edge_cases():
            out.write(f"{a:08x} {b:08x} {c:08x} {fma(a, b, c):08x} edge\n")
            total += 1
        for name, generator, count in CATEGORIES:
            for _ in range(int(count * args.scale)):
                a, b, c = generator(rng)
                out.write(f"{a:08x} {b:08x} {c:08x} {fma(a, b, c):08x} {name}\n")
                total += 1
    print(f"{total} vectors in {args.output}", file=sys.stderr)


if __name__ == "__main__":
    main()
