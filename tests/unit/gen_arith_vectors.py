import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import fp32  # noqa: E402

# SPECIAL OPERANDS

SPECIALS = [
    0x00000000, 0x80000000,             # zeros
    0x00000001, 0x807FFFFF,             # subnormals, read as zeros
    0x7F800000, 0xFF800000,             # infinities
    0x7FC00000, 0x7F800001, 0xFFFFFFFF,  # NaNs, quiet and signalling
    0x3F800000, 0xBF800000,             # one
    0x7F7FFFFF, 0xFF7FFFFF,             # largest finite
    0x00800000, 0x80800000,             # smallest normal
    0x3FC00000, 0x00FFFFFF, 0x7F000000,
]


def pack(sign, field, fraction):
    return (sign << 31) | (field << 23) | (fraction & 0x7FFFFF)


def fraction_pattern(rng):
    """Fractions with long runs of ones or zeros, which stress carries and sticky bits."""
    choice = rng.randrange(6)
    if choice == 0:
        return rng.getrandbits(23)
    if choice == 1:
        return 0
    if choice == 2:
        return 0x7FFFFF
    if choice == 3:
        return (0x7FFFFF << rng.randrange(24)) & 0x7FFFFF
    if choice == 4:
        return 0x7FFFFF >> rng.randrange(24)
    return 1 << rng.randrange(23)


def short_fraction(rng, bits):
    """A fraction with at most `bits` significant bits below the hidden one."""
    return (rng.getrandbits(bits) << (23 - bits)) & 0x7FFFFF


# VECTOR CLASSES

def directed():
    for a in SPECIALS:
        for b in SPECIALS:
            for c in SPECIALS:
                yield a, b, c

    # exact zero sums of every sign combination
    for sa in (0, 1):
        for sb in (0, 1):
            for sc in (0, 1):
                a = pack(sa, 127, 0x400000)
                b = pack(sb, 130, 0)
                product = fp32.mul(a, b)
                yield a, b, (product & 0x7FFFFFFF) | (sc << 31)

    # boundary of the smallest normal, before and after rounding
    smallest = 0x00800000
    for delta in range(-3, 4):
        for sign in (0, 1):
            a = pack(sign, 1, 0)
            b = (0x3F800000 + delta) & 0xFFFFFFFF
            yield a, b, 0
            yield a, b, 0x80000000
            yield a, b, smallest ^ 0x80000000
            yield b, pack(sign, 1, 0x7FFFFF), pack(sign ^ 1, 1, 0)
    yield 0x00800000, 0x3F7FFFFF, 0
    yield 0x00FFFFFF, 0x3F000000, 0
    yield 0x00FFFFFF, 0x3F000001, 0
    yield 0x00800001, 0x3F7FFFFF, 0

    # overflow boundary
    for delta in range(-2, 3):
        yield 0x7F7FFFFF, (0x3F800000 + delta) & 0xFFFFFFFF, 0
        yield 0x7F7FFFFF, 0x3F800000, 0x73800000 + delta
        yield 0x7F7FFFFF, 0x3F800000, 0x73000000 + delta
        yield 0x7F000000, 0x40000000, 0xFF7FFFFF + delta


def random_bits(rng):
    return rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32)


def near_cancel(rng):
    """c close to -(a*b), so most of the sum cancels."""
    a = pack(rng.getrandbits(1), rng.randrange(64, 190), fraction_pattern(rng))
    b = pack(rng.getrandbits(1), rng.randrange(64, 190), fraction_pattern(rng))
    product = fp32.mul(a, b)
    if not fp32.is_finite(product) or (product & 0x7F800000) == 0:
        return a, b, rng.getrandbits(32)
    c = (product ^ 0x80000000) + rng.randrange(-4, 5)
    if rng.randrange(4) == 0:
        c ^= rng.getrandbits(rng.randrange(1, 24))
    return a, b, c & 0xFFFFFFFF


def aligned(rng):
    """Random operands with the addend exponent near the product exponent."""
    field_a = rng.randrange(1, 255)
    field_b = rng.randrange(max(1, 100 - field_a), min(255, 400 - field_a))
    product_field = field_a + field_b - 127
    field_c = product_field + rng.randrange(-30, 31)
    field_c = min(max(field_c, 1), 254)
    return (pack(rng.getrandbits(1), field_a, fraction_pattern(rng)),
            pack(rng.getrandbits(1), field_b, fraction_pattern(rng)),
            pack(rng.getrandbits(1), field_c, fraction_pattern(rng)))


def far(rng):
    """Addend far above or below the product, around the ends of the frame."""
    field_a = rng.randrange(60, 190)
    field_b = rng.randrange(60, 190)
    product_field = field_a + field_b - 127
    gap = rng.choice([rng.randrange(-120, 121), rng.randrange(-80, -40), rng.randrange(20, 60)])
    field_c = min(max(product_field + gap, 1), 254)
    return (pack(rng.getrandbits(1), field_a, fraction_pattern(rng)),
            pack(rng.getrandbits(1), field_b, fraction_pattern(rng)),
            pack(rng.getrandbits(1), field_c, fraction_pattern(rng)))


def tie(rng):
    """Sums that fall on or next to a midpoint: c on the grid, a*b an odd number of half steps."""
    field_c = rng.randrange(30, 220)
    c = pack(rng.getrandbits(1), field_c, fraction_pattern(rng))
    bits_a = rng.randrange(0, 12)
    bits_b = rng.randrange(0, 12)
    # weight of c's last bit is 2^(field_c - 150); aim the product's last bit at half of it or nearby
    target = field_c - 150 - 1 + rng.choice([0, 0, 0, -1, 1, -2])
    # the last set bit of a*b has the weight 2^(field_a + field_b - 254 - bits_a - bits_b)
    field_a = rng.randrange(100, 150)
    field_b = target + 254 + bits_a + bits_b - field_a
    if not 1 <= field_b <= 254:
        return aligned(rng)
    fa = short_fraction(rng, bits_a) | ((1 << (23 - bits_a)) if bits_a else 0)
    fb = short_fraction(rng, bits_b) | ((1 << (23 - bits_b)) if bits_b else 0)
    return (pack(rng.getrandbits(1), field_a, fa),
            pack(rng.getrandbits(1), field_b, fb),
            c)


def tiny(rng):
    """Results around the smallest normal, with and without an addend."""
    field_a = rng.randrange(1, 40)
    field_b = rng.randrange(88, 130)
    a = pack(rng.getrandbits(1), field_a, fraction_pattern(rng))
    b = pack(rng.getrandbits(1), field_b, fraction_pattern(rng))
    choice = rng.randrange(3)
    if choice == 0:
        c = rng.choice([0x00000000, 0x80000000, rng.getrandbits(23)])
    elif choice == 1:
        c = pack(rng.getrandbits(1), rng.randrange(1, 4), fraction_pattern(rng))
    else:
        product = fp32.mul(a, b)
        c = (product ^ 0x80000000) + rng.randrange(-3, 4) if product & 0x7F800000 else 0
    return a, b, c & 0xFFFFFFFF


def huge(rng):
    """Results around the largest finite number."""
    field_a = rng.randrange(200, 255)
    field_b = rng.randrange(max(1, 370 - field_a), min(255, 390 - field_a))
    c = pack(rng.getrandbits(1), rng.randrange(240, 255), fraction_pattern(rng))
    return (pack(rng.getrandbits(1), field_a, fraction_pattern(rng)),
            pack(rng.getrandbits(1), field_b, fraction_pattern(rng)),
            c if rng.randrange(2) else rng.choice([0, 0x80000000]))


def exact(rng):
    """Short mantissas, so that sums are often exact and signed zeros appear."""
    field_a = rng.randrange(110, 145)
    field_b = rng.randrange(110, 145)
    a = pack(rng.getrandbits(1), field_a, short_fraction(rng, rng.randrange(0, 6)))
    b = pack(rng.getrandbits(1), field_b, short_fraction(rng, rng.randrange(0, 6)))
    product = fp32.mul(a, b)
    c = product ^ 0x80000000 if rng.randrange(2) else pack(
        rng.getrandbits(1), rng.randrange(100, 160), short_fraction(rng, rng.randrange(0, 8)))
    return a, b, c & 0xFFFFFFFF


def lane_form(rng):
    """The forms the solver issues: mul(a, b) = fma(a, b, -0) and add(s, v, c) = fma(s, v, c)."""
    v = pack(rng.getrandbits(1), rng.randrange(1, 255), fraction_pattern(rng))
    w = pack(rng.getrandbits(1), rng.randrange(1, 255), fraction_pattern(rng))
    if rng.randrange(2):
        return v, w, fp32.NEG_ZERO
    s = fp32.ONE if rng.randrange(2) else fp32.MINUS_ONE
    if rng.randrange(2):
        field_w = min(max(((v >> 23) & 0xFF) + rng.randrange(-26, 27), 1), 254)
        w = pack(rng.getrandbits(1), field_w, fraction_pattern(rng))
    return s, v, w


CLASSES = [
    (random_bits, 2), (near_cancel, 3), (aligned, 3), (far, 2),
    (tie, 3), (tiny, 2), (huge, 1), (exact, 1), (lane_form, 2),
]


# ADDER VECTORS

# The lane's adder takes s * v + c for s = +1 or -1, which the vectors give
# as the FMA's a, b and c.

def add_directed():
    for s in (fp32.ONE, fp32.MINUS_ONE):
        for v in SPECIALS:
            for c in SPECIALS:
                yield s, v, c

    # differences near the smallest normal, flushed or kept
    for fraction_v in (0, 1, 2, 0x400000, 0x7FFFFF):
        for fraction_c in (0, 1, 0x3FFFFF, 0x7FFFFE, 0x7FFFFF):
            for field_c in (1, 2):
                yield fp32.ONE, pack(0, 1, fraction_v), pack(1, field_c, fraction_c)
                yield fp32.MINUS_ONE, pack(1, 2, fraction_v), pack(0, field_c, fraction_c)

    # overflow boundary
    for delta in range(-2, 3):
        yield fp32.ONE, 0x7F7FFFFF, (0x73800000 + delta) & 0xFFFFFFFF
        yield fp32.ONE, 0x7F7FFFFF, (0x73000000 + delta) & 0xFFFFFFFF
        yield fp32.MINUS_ONE, 0xFF7FFFFF, (0x7F7FFFFF + delta) & 0xFFFFFFFF


def add_sign(rng):
    return fp32.ONE if rng.randrange(2) else fp32.MINUS_ONE


def add_random(rng):
    return add_sign(rng), rng.getrandbits(32), rng.getrandbits(32)


def add_near(rng):
    """c close to -(s v), so most of the sum cancels."""
    s = add_sign(rng)
    v = pack(rng.getrandbits(1), rng.randrange(1, 255), fraction_pattern(rng))
    c = (fp32.mul(s, v) ^ 0x80000000) + rng.randrange(-4, 5)
    if rng.randrange(4) == 0:
        c ^= rng.getrandbits(rng.randrange(1, 24))
    return s, v, c & 0xFFFFFFFF


def add_gap(rng):
    """Exponents a set distance apart, around the ends of the guard bits."""
    field_v = rng.randrange(1, 255)
    gap = rng.choice([rng.randrange(-3, 4), rng.randrange(-30, 31), rng.randrange(-80, 81)])
    field_c = min(max(field_v + gap, 1), 254)
    return (add_sign(rng), pack(rng.getrandbits(1), field_v, fraction_pattern(rng)),
            pack(rng.getrandbits(1), field_c, fraction_pattern(rng)))


def add_tie(rng):
    """v's last set bit at half of c's last bit, or next to it."""
    field_c = rng.randrange(30, 220)
    bits_v = rng.randrange(0, 24)
    field_v = field_c - 1 + rng.choice([0, 0, 0, -1, 1, -2]) - (23 - bits_v)
    if not 1 <= field_v <= 254:
        return add_gap(rng)
    fraction_v = short_fraction(rng, bits_v) | ((1 << (23 - bits_v)) if bits_v else 0)
    return (add_sign(rng), pack(rng.getrandbits(1), field_v, fraction_v),
            pack(rng.getrandbits(1), field_c, fraction_pattern(rng)))


def add_range(rng):
    """Operands at either end of the exponent range."""
    field_v = rng.choice([rng.randrange(0, 5), rng.randrange(250, 256)])
    field_c = min(max(field_v + rng.randrange(-2, 3), 0), 255)
    return (add_sign(rng), pack(rng.getrandbits(1), field_v, fraction_pattern(rng)),
            pack(rng.getrandbits(1), field_c, fraction_pattern(rng)))


def add_exact(rng):
    """Short fractions, so that sums are often exact and signed zeros appear."""
    s = add_sign(rng)
    v = pack(rng.getrandbits(1), rng.randrange(110, 145), short_fraction(rng, rng.randrange(0, 6)))
    c = fp32.mul(s, v) ^ 0x80000000 if rng.randrange(2) else pack(
        rng.getrandbits(1), rng.randrange(100, 160), short_fraction(rng, rng.randrange(0, 8)))
    return s, v, c & 0xFFFFFFFF


ADD_CLASSES = [
    (add_random, 2), (add_near, 3), (add_gap, 4), (add_tie, 3), (add_range, 2), (add_exact, 1),
]


def recip_vectors(rng, count):
    """Accepted pivots: the exponent ends, powers of two and random ones."""
    for field in (1, 2, 126, 127, 128, 251, 252):
        for fraction in (0, 1, 0x7FFFFF, 0x400000, 0x7FFFFE):
            yield pack(0, field, fraction)
    for _ in range(count):
        yield pack(0, rng.randrange(1, 253), fraction_pattern(rng))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("unit", choices=["fma", "add", "recip"])
    parser.add_argument("--count", type=int, default=200000, help="random vectors")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("output")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    lines = []
    if args.unit in ("fma", "add"):
        classes = CLASSES if args.unit == "fma" else ADD_CLASSES
        generators = [g for g, weight in classes for _ in range(weight)]
        vectors = list(directed() if args.unit == "fma" else add_directed())
        for _ in range(args.count):
            vectors.append(rng.choice(generators)(rng))
        for a, b, c in vectors:
            lines.append("%08x%08x%08x%08x\n" % (a, b, c, fp32.fma(a, b, c)))
    else:
        for d in recip_vectors(rng, args.count):
            assert fp32.accepted_pivot(d)
            lines.append("%08x %08x\n" % (d, fp32.recip(d)))

    with open(args.output, "w") as out:
        out.writelines(lines)
    print(len(lines))


if __name__ == "__main__":
    main()
