import os
import random
import re
import struct
import sys
from fractions import Fraction

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests"))

import fp32  # noqa: E402
import ifs_model as ifs  # noqa: E402
from fp32 import fma, mul, add, neg, recip, accepted_pivot  # noqa: E402
from fp32 import QNAN, POS_ZERO, NEG_ZERO, POS_INF, NEG_INF, ONE  # noqa: E402

F = fp32.from_float
MAX_FINITE = 0x7F7FFFFF
MIN_NORMAL = 0x00800000


def power(exponent, sign=0):
    assert -126 <= exponent <= 127
    return (sign << 31) | ((exponent + 127) << 23)


# INDEPENDENT ROUNDING REFERENCE

def nearest_fp32(exact):
    """Nearest FP32 to a rational in the normal range, ties to even.

    Takes a first guess through a double and then settles between the
    neighbours of the guess, so it shares no code with fp32._round.
    """
    guess = struct.unpack(">I", struct.pack(">f", float(exact)))[0]
    best = None
    for bits in (guess - 1, guess, guess + 1):
        if not 0 <= bits & 0x7FFFFFFF <= 0x7F7FFFFF:
            continue
        distance = abs(fp32.to_fraction(bits) - exact)
        key = (distance, bits & 1)
        if best is None or key < best[0]:
            best = (key, bits)
    return best[1]


def random_normal(rng, low=-30, high=30):
    exponent = rng.randint(low, high)
    return (rng.getrandbits(1) << 31) | ((exponent + 127) << 23) | rng.getrandbits(23)


def in_normal_range(exact):
    return Fraction(2) ** -126 <= abs(exact) < (2 - Fraction(2) ** -24) * Fraction(2) ** 127


# FP32 SELF TESTS

def test_fma_random_against_exact():
    rng = random.Random(1)
    checked = 0
    for _ in range(20000):
        a = random_normal(rng)
        b = random_normal(rng)
        if rng.random() < 0.3:
            # cancellation against the rounded product
            c = neg(mul(a, b)) if rng.random() < 0.5 else neg(random_normal(rng, -60, 60))
        else:
            c = random_normal(rng, -60, 60)
        exact = fp32.to_fraction(a) * fp32.to_fraction(b) + fp32.to_fraction(c)
        if exact == 0 or not in_normal_range(exact):
            continue
        assert fma(a, b, c) == nearest_fp32(exact), (hex(a), hex(b), hex(c))
        checked += 1
    assert checked > 15000


def test_mul_against_double():
    rng = random.Random(2)
    for _ in range(20000):
        a = random_normal(rng, -60, 60)
        b = random_normal(rng, -60, 60)
        product = fp32.to_float(a) * fp32.to_float(b)   # exact in a double
        expected = struct.unpack(">I", struct.pack(">f", product))[0]
        assert mul(a, b) == expected, (hex(a), hex(b))


def test_add_against_double():
    rng = random.Random(3)
    for _ in range(20000):
        v = random_normal(rng, -10, 10)
        c = random_normal(rng, -10, 10)
        s = rng.choice((1, -1))
        total = s * fp32.to_float(v) + fp32.to_float(c)   # exact, exponents within 20
        if total == 0.0:
            assert add(s, v, c) == POS_ZERO
            continue
        expected = struct.unpack(">I", struct.pack(">f", total))[0]
        assert add(s, v, c) == expected, (s, hex(v), hex(c))


def test_recip_random_against_exact():
    rng = random.Random(4)
    for _ in range(20000):
        d = random_normal(rng, -126, 125) & 0x7FFFFFFF
        assert accepted_pivot(d)
        assert recip(d) == nearest_fp32(1 / fp32.to_fraction(d)), hex(d)
    assert recip(F(3.0)) == 0x3EAAAAAB
    assert recip(F(0.5)) == F(2.0)
    assert recip(0x3FFFFFFF) == 0x3F000001


def test_rounding_ties_and_sticky():
    one_ulp_up = ONE + 1
    # 1 + 2^-24 is a tie and goes to the even 1.0
    assert fma(power(-24), ONE, ONE) == ONE
    # 1 + 2^-23 + 2^-24 is a tie and goes to the even 1 + 2^-22
    assert fma(power(-24), ONE, one_ulp_up) == ONE + 2
    # a tie broken by a bit 46 places further down
    assert fma(power(-24) + 1, ONE + 1, ONE) == one_ulp_up
    # 1 - 2^-25 is a tie between 1 - 2^-24 and the even 1.0
    assert fma(power(-25, 1), ONE, ONE) == ONE
    assert fma(power(-25, 1) + 1, ONE, ONE) == 0x3F7FFFFF
    # far below the last bit, only the sticky bit is left
    assert fma(power(-100), ONE, ONE) == ONE
    assert fma(power(-100, 1), ONE, ONE) == ONE
    assert fma(power(-100, 1), ONE, one_ulp_up) == one_ulp_up
    assert fma(power(-60), power(-60), power(-40)) == power(-40)
    assert fma(power(-24), ONE + 1, ONE) == one_ulp_up


def test_cancellation_is_exact():
    a = F(1.0000001)
    b = F(3.3333333)
    product = mul(a, b)
    residual = fma(a, b, neg(product))
    exact = fp32.to_fraction(a) * fp32.to_fraction(b) - fp32.to_fraction(product)
    assert fp32.to_fraction(residual) == exact and exact != 0
    assert fma(F(1.5), F(2.0), F(-3.0)) == POS_ZERO


def test_overflow():
    assert fma(MAX_FINITE, F(2.0), POS_ZERO) == POS_INF
    assert fma(MAX_FINITE, F(-2.0), POS_ZERO) == NEG_INF
    # max + half an ulp is a tie, and the even neighbour is 2^128
    assert fma(power(103), ONE, MAX_FINITE) == POS_INF
    assert fma(power(102), ONE, MAX_FINITE) == MAX_FINITE
    assert fma(power(103, 1), ONE, MAX_FINITE | 0x80000000) == NEG_INF
    assert fma(MAX_FINITE, ONE, power(103, 1)) == 0x7F7FFFFE
    assert mul(power(64), power(64)) == POS_INF
    assert mul(power(64), power(63)) == power(127)


def test_underflow_flushes():
    assert mul(MIN_NORMAL, F(0.5)) == POS_ZERO
    assert mul(MIN_NORMAL, F(-0.5)) == NEG_ZERO
    assert mul(power(-70), power(-70)) == POS_ZERO
    assert fma(power(-70, 1), power(-70), POS_ZERO) == NEG_ZERO
    # (1 - 2^-25) 2^-126 rounds up to the smallest normal and stays
    assert fma(power(-75, 1), power(-76), MIN_NORMAL) == MIN_NORMAL
    # (1 - 2^-24) 2^-126 is exact and below the normal range
    assert fma(power(-75, 1), power(-75), MIN_NORMAL) == POS_ZERO
    assert fma(MIN_NORMAL + 1, ONE, MIN_NORMAL | 0x80000000) == POS_ZERO
    assert fma(MIN_NORMAL, ONE, (MIN_NORMAL + 1) | 0x80000000) == NEG_ZERO
    assert fma(MIN_NORMAL, F(1.5), POS_ZERO) == MIN_NORMAL + 0x400000


def test_subnormal_inputs_are_zero():
    assert fma(0x00000001, ONE, NEG_ZERO) == POS_ZERO
    assert fma(0x80000001, ONE, NEG_ZERO) == NEG_ZERO
    assert fma(ONE, ONE, 0x007FFFFF) == ONE
    assert fma(0x007FFFFF, POS_INF, ONE) == QNAN
    assert mul(0x807FFFFF, ONE) == NEG_ZERO
    assert recip(0x00000001) == POS_INF
    assert not accepted_pivot(0x007FFFFF)


def test_signed_zeros():
    assert fma(POS_ZERO, ONE, POS_ZERO) == POS_ZERO
    assert fma(NEG_ZERO, ONE, NEG_ZERO) == NEG_ZERO
    assert fma(NEG_ZERO, ONE, POS_ZERO) == POS_ZERO
    assert fma(POS_ZERO, ONE, NEG_ZERO) == POS_ZERO
    assert fma(NEG_ZERO, NEG_ZERO, NEG_ZERO) == POS_ZERO
    assert mul(POS_ZERO, F(-5.0)) == NEG_ZERO
    assert mul(NEG_ZERO, F(-5.0)) == POS_ZERO
    assert mul(POS_ZERO, POS_ZERO) == POS_ZERO
    assert add(1, F(2.0), F(-2.0)) == POS_ZERO
    assert add(-1, F(2.0), F(2.0)) == POS_ZERO
    assert add(-1, POS_ZERO, NEG_ZERO) == NEG_ZERO
    assert add(1, NEG_ZERO, F(7.0)) == F(7.0)
    assert neg(POS_ZERO) == NEG_ZERO and neg(NEG_ZERO) == POS_ZERO


def test_nan_and_infinity():
    for nan in (0x7FC00000, 0x7F800001, 0xFFFFFFFF, 0xFFC00001):
        assert fma(nan, ONE, ONE) == QNAN
        assert fma(ONE, nan, ONE) == QNAN
        assert fma(ONE, ONE, nan) == QNAN
        assert fma(POS_ZERO, POS_INF, nan) == QNAN
        assert recip(nan) == QNAN
    assert fma(POS_ZERO, POS_INF, ONE) == QNAN
    assert fma(NEG_INF, NEG_ZERO, POS_INF) == QNAN
    assert fma(POS_INF, ONE, NEG_INF) == QNAN
    assert fma(ONE, POS_INF, NEG_INF) == QNAN
    assert fma(ONE, NEG_INF, NEG_INF) == NEG_INF
    assert fma(F(-2.0), POS_INF, F(5.0)) == NEG_INF
    assert fma(ONE, ONE, POS_INF) == POS_INF
    assert fma(MAX_FINITE, MAX_FINITE, NEG_INF) == NEG_INF
    assert recip(POS_INF) == POS_ZERO and recip(NEG_ZERO) == NEG_INF


def test_pivot_acceptance():
    assert accepted_pivot(MIN_NORMAL)
    assert accepted_pivot(power(125) | 0x7FFFFF)
    assert not accepted_pivot(power(126))
    assert not accepted_pivot(POS_ZERO)
    assert not accepted_pivot(NEG_ZERO)
    assert not accepted_pivot(F(-1.0))
    assert not accepted_pivot(POS_INF)
    assert not accepted_pivot(QNAN)
    assert recip(MIN_NORMAL) == power(126)
    # 1 / ((1 - 2^-24) 2^126) lies just above a tie
    assert recip(power(125) | 0x7FFFFF) == MIN_NORMAL + 1


def test_conversions():
    assert F(1.0) == ONE and F(-0.0) == NEG_ZERO and F(0.0) == POS_ZERO
    assert F(1e39) == POS_INF and F(-1e39) == NEG_INF
    assert F(1e-39) == POS_ZERO
    assert F(float("nan")) == QNAN
    assert F(0.1) == 0x3DCCCCCD
    assert fp32.to_float(0x40490FDB) == struct.unpack(">f", struct.pack(">f", 3.14159265))[0]
    assert fp32.from_fraction(Fraction(1, 3)) == 0x3EAAAAAB


# MODEL CHECKS

def spd_system(rng, n):
    """Random SPD interface system: Zb plus a ring of 2-port tile blocks."""
    base = [[POS_ZERO] * ifs.LINKS for _ in range(ifs.LINKS)]
    for i in range(n):
        base[i][i] = F(rng.uniform(0.5, 3.0))
    incidence = [0] * (ifs.TILES * ifs.PORTS)
    blocks = [[[None] * 8 for _ in range(8)] for _ in range(ifs.TILES)]
    for link in range(n):
        tile = link % ifs.TILES
        other = (tile + 1) % ifs.TILES
        port = 2 * (link // ifs.TILES)
        incidence[8 * tile + port] = ifs.incidence_entry(link)
        incidence[8 * other + port + 1] = ifs.incidence_entry(link, True)
    for tile in range(ifs.TILES):
        for p in range(8):
            for q in range(8):
                coupling = rng.uniform(-1.0, 1.0)
                blocks[tile][p][q] = blocks[tile][q][p] = F(coupling)
            blocks[tile][p][p] = F(rng.uniform(10.0, 20.0))
    voltages = [[F(rng.uniform(-1e4, 1e4)) for _ in range(8)] for _ in range(ifs.TILES)]
    return base, blocks, incidence, voltages


def test_solution_residual_is_small():
    rng = random.Random(11)
    for n in (1, 2, 13, 32):
        base, blocks, incidence, voltages = spd_system(rng, n)
        matrix = ifs.assemble(base, blocks, incidence, n)
        e = ifs.right_hand_side(voltages, incidence, n)
        lu, row = ifs.factor(matrix, n)
        assert row is None
        x = ifs.solve(lu, e, n)
        m = [[fp32.to_float(v) for v in line] for line in matrix]
        xs = [fp32.to_float(v) for v in x]
        scale = max(abs(v) for line in m for v in line) * max(abs(v) for v in xs)
        for i in range(n):
            residual = sum(m[i][j] * xs[j] for j in range(n)) - fp32.to_float(e[i])
            assert abs(residual) <= 1e-5 * scale * n, (n, i, residual)


def test_factor_matches_ldu():
    rng = random.Random(12)
    n = 6
    base, blocks, incidence, _ = spd_system(rng, n)
    matrix = ifs.assemble(base, blocks, incidence, n)
    lu, _ = ifs.factor(matrix, n)
    value = [[fp32.to_fraction(v) for v in line] for line in lu]
    lower = [[value[i][j] if i > j else Fraction(int(i == j)) for j in range(n)] for i in range(n)]
    upper = [[value[i][j] if i < j else Fraction(int(i == j)) for j in range(n)] for i in range(n)]
    diagonal = [1 / value[k][k] for k in range(n)]
    for i in range(n):
        for j in range(n):
            product = sum(lower[i][k] * diagonal[k] * upper[k][j] for k in range(n))
            exact = fp32.to_fraction(matrix[i][j])
            assert abs(product - exact) <= Fraction(1, 10 ** 4) * abs(exact) + Fraction(1, 10 ** 3)


def test_factor_aborts_on_bad_pivot():
    def diagonal(values):
        n = len(values)
        return [[F(values[i]) if i == j else POS_ZERO for j in range(n)] for i in range(n)]
    assert ifs.factor(diagonal([1.0, 2.0, -3.0, 4.0]), 4) == (None, 2)
    assert ifs.factor(diagonal([0.0, 2.0]), 2) == (None, 0)
    assert ifs.factor(diagonal([1.0, 2.0 ** 126]), 2) == (None, 1)
    assert ifs.factor(diagonal([1.0, 2.0 ** 125]), 2)[1] is None
    # a negative pivot that appears only after elimination
    matrix = [[F(1.0), F(2.0)], [F(2.0), F(3.0)]]
    assert ifs.factor(matrix, 2) == (None, 1)
    lu, row = ifs.factor(matrix, 1)
    assert row is None and lu == [[ONE]]


def test_assembly_order_and_sign():
    incidence = [0] * 128
    incidence[8 * 2 + 0] = ifs.incidence_entry(0)
    incidence[8 * 2 + 1] = ifs.incidence_entry(0, True)
    incidence[8 * 5 + 3] = ifs.incidence_entry(1, True)
    incidence[8 * 5 + 4] = ifs.incidence_entry(0)
    blocks = [[[None] * 8 for _ in range(8)] for _ in range(16)]
    for p, q, v in ((0, 0, 1.0), (0, 1, 0.5), (1, 0, 0.5), (1, 1, 2.0)):
        blocks[2][p][q] = F(v)
    for p, q, v in ((3, 3, 4.0), (3, 4, 0.25), (4, 3, 0.25), (4, 4, 8.0)):
        blocks[5][p][q] = F(v)
    base = [[F(0.125)] * 32 for _ in range(32)]
    matrix = ifs.assemble(base, blocks, incidence, 2)
    assert matrix[0][0] == F(0.125 + 1.0 - 0.5 - 0.5 + 2.0 + 8.0)
    assert matrix[0][1] == F(0.125 - 0.25)
    assert matrix[1][1] == F(0.125 + 4.0)
    voltages = [[F(10.0 * (t + 1) + p) for p in range(8)] for t in range(16)]
    e = ifs.right_hand_side(voltages, incidence, 2)
    assert e == [F(30.0 - 31.0 + 64.0), F(-63.0)]
    x = [F(1.5), F(-2.0)]
    beats = ifs.current_beats(x, incidence, 2, 1)
    assert beats == [
        ifs.make_beat(ifs.CURRENT, 2, 0, 1, F(1.5), F(-1.5)),
        ifs.make_beat(ifs.CURRENT, 5, 2, 1, None, F(2.0)),
        ifs.make_beat(ifs.CURRENT, 5, 4, 1, F(1.5), None),
    ]
    assert ifs.make_beat(ifs.CURRENT, 5, 2, 1, None, F(2.0)) == 0x2_5_4_6_40000000_00000000


def test_register_rules():
    model = ifs.IfsModel()
    assert model.read(ifs.ID) == (0x49465301, ifs.OKAY)
    assert model.read(ifs.LINK_COUNT) == (32, ifs.OKAY)
    assert model.write(ifs.LINK_COUNT, 0) == ifs.SLVERR
    assert model.write(ifs.LINK_COUNT, 33) == ifs.SLVERR
    # the whole word is the link count
    assert model.write(ifs.LINK_COUNT, 0x41) == ifs.SLVERR
    assert model.write(ifs.LINK_COUNT, 0x80000010) == ifs.SLVERR
    assert model.read(ifs.LINK_COUNT) == (32, ifs.OKAY)
    assert model.write(ifs.LINK_COUNT, 32, strobe=0x7) == ifs.SLVERR
    assert model.write(ifs.IRQ_ENABLE, 0xF, strobe=0xE) == ifs.SLVERR
    # unaligned addresses
    assert model.write(ifs.LINK_COUNT + 1, 5) == ifs.SLVERR
    assert model.write(ifs.IRQ_ENABLE + 2, 0xF) == ifs.SLVERR
    assert model.read(ifs.ID + 3) == (0, ifs.SLVERR)
    assert model.read(ifs.incidence_address(0, 0) + 1) == (0, ifs.SLVERR)
    assert model.read(ifs.LINK_COUNT) == (32, ifs.OKAY)
    assert model.read(ifs.IRQ_ENABLE) == (0, ifs.OKAY)
    assert model.write(ifs.STATUS, 0) == ifs.SLVERR
    assert model.write(ifs.tile_address(0, 0, 0), 0) == ifs.SLVERR
    assert model.read(0x0034) == (0, ifs.SLVERR)
    assert model.write(ifs.incidence_address(0, 0), ifs.incidence_entry(9)) == ifs.OKAY
    assert model.write(ifs.incidence_address(0, 1), ifs.incidence_entry(9)) == ifs.OKAY
    assert model.write(ifs.incidence_address(0, 2), ifs.incidence_entry(9)) == ifs.SLVERR
    assert model.write(ifs.incidence_address(0, 1), ifs.incidence_entry(9, True)) == ifs.OKAY
    assert model.write(ifs.CONTROL, 1) == ifs.OKAY
    assert model.write(ifs.base_address(0, 0), 0) == ifs.SLVERR
    assert model.read(ifs.base_address(0, 0)) == (0, ifs.SLVERR)
    assert model.write(ifs.EVENTS, 0xF) == ifs.OKAY


def one_link_model():
    model = ifs.IfsModel()
    model.write(ifs.LINK_COUNT, 1)
    model.write(ifs.incidence_address(0, 0), ifs.incidence_entry(0))
    model.write(ifs.base_address(0, 0), F(1.0))
    model.write(ifs.CONTROL, 1)
    solved = []
    model.listeners.append(lambda kind, detail: solved.append((kind, detail)))
    return model, solved


def test_step_drops_and_fallback():
    model, solved = one_link_model()
    model.beat(ifs.make_beat(ifs.VOLTAGE, 0, 0, 0, F(1.0)))
    assert model.counters["late"] == 0
    model.step_start(0)
    model.beat(ifs.make_beat(ifs.IMPEDANCE, 0, 0, 0, F(3.0), F(5.0)))
    assert model.counters["unmapped"] == 1 and not model.current
    model.beat(ifs.make_beat(ifs.RESERVED, 0, 0, 1, F(1.0)))
    model.beat(ifs.make_beat(ifs.VOLTAGE, 0, 1, 1, F(1.0)))
    model.beat(ifs.make_beat(ifs.VOLTAGE, 0, 1, 0, F(1.0)))
    assert (model.counters["reserved"], model.counters["late"], model.counters["odd"]) == (1, 1, 1)
    model.beat(ifs.make_beat(ifs.VOLTAGE, 0, 0, 0, F(8.0)))
    step = solved[-1][1]
    assert step.switching and step.beats == [ifs.make_beat(ifs.CURRENT, 0, 0, 0, F(2.0))]
    model.finish()
    assert model.read(ifs.STATUS)[0] == ifs.VALID | ifs.CURRENT_FLAG

    # a failing impedance change solves with the factor in use
    model.step_start(1)
    model.beat(ifs.make_beat(ifs.IMPEDANCE, 0, 0, 1, F(-3.0)))
    model.beat(ifs.make_beat(ifs.VOLTAGE, 0, 0, 1, F(8.0)))
    assert solved[-1][1].beats == [ifs.make_beat(ifs.CURRENT, 0, 0, 1, F(2.0))]
    model.finish()
    assert model.events & ifs.PIVOT_ERROR and model.pivot_row == 0
    assert model.read(ifs.STATUS)[0] == ifs.VALID

    # overrun during the next factor leaves nothing sent
    model.step_start(0)
    model.beat(ifs.make_beat(ifs.IMPEDANCE, 0, 0, 0, F(7.0)))
    model.beat(ifs.make_beat(ifs.VOLTAGE, 0, 0, 0, F(8.0)))
    model.step_start(1)
    assert solved[-1] == ("abandon", 3) and model.events & ifs.OVERRUN
    model.beat(ifs.make_beat(ifs.VOLTAGE, 0, 0, 1, F(16.0)))
    assert solved[-1][1].switching and solved[-1][1].beats == [ifs.make_beat(ifs.CURRENT, 0, 0, 1, F(2.0))]


def test_incomplete_block_gives_no_solution():
    model, solved = one_link_model()
    model.step_start(0)
    model.beat(ifs.make_beat(ifs.VOLTAGE, 0, 0, 0, F(8.0)))
    assert solved[-1][1].no_solution and solved[-1][1].beats == []
    model.finish()
    assert model.events == ifs.NO_SOLUTION and model.step_count == 0


def test_step_without_mapped_port():
    model = ifs.IfsModel()
    model.write(ifs.LINK_COUNT, 1)
    model.write(ifs.base_address(0, 0), F(2.0))
    model.write(ifs.CONTROL, 1)
    solved = []
    model.listeners.append(lambda kind, detail: solved.append((kind, detail)))
    model.step_start(0)
    step = solved[-1][1]
    assert step.switching and not step.no_solution and step.beats == []
    assert model.busy()
    model.finish()
    assert model.step_count == 0 and model.events == 0
    assert model.read(ifs.STATUS)[0] == ifs.VALID | ifs.CURRENT_FLAG


def test_dropped_when_saturated():
    model, _ = one_link_model()
    model.step_start(0)
    model.counters["late"] = 0xFFFF
    model.beat(ifs.make_beat(ifs.VOLTAGE, 0, 0, 1, F(1.0)))
    assert model.counters["late"] == 0xFFFF and model.events == ifs.DROPPED
    model.write(ifs.EVENTS, ifs.DROPPED)
    model.beat(ifs.make_beat(ifs.VOLTAGE, 0, 0, 1, F(1.0)))
    assert model.counters["late"] == 0xFFFF and model.events == ifs.DROPPED
    model.write(ifs.LATE_COUNT, 0)
    assert model.read(ifs.LATE_COUNT) == (0, ifs.OKAY)


def test_enable_is_a_level():
    model, solved = one_link_model()
    model.step_start(1)
    assert model.write(ifs.CONTROL, 1) == ifs.OKAY
    model.beat(ifs.make_beat(ifs.VOLTAGE, 0, 0, 1, F(8.0)))
    assert solved[-1][0] == "solve" and solved[-1][1].parity == 1
    model.finish()
    assert model.write(ifs.CONTROL, 0) == ifs.OKAY
    assert model.write(ifs.CONTROL, 1) == ifs.OKAY
    model.beat(ifs.make_beat(ifs.VOLTAGE, 0, 0, 1, F(8.0)))
    assert model.counters == dict.fromkeys(ifs.COUNTER_NAMES.values(), 0)


# PIVOT ROW BY REVISION

def pivot_model(revision):
    """Ten links, no port mapped, so each step factors Zb at its step_start."""
    model = ifs.IfsModel(revision)
    model.write(ifs.LINK_COUNT, 10)
    for i in range(10):
        for j in range(10):
            model.write(ifs.base_address(i, j), F(2.0 if i == j else 0.0))
    return model


def abort_at(model, row, finish=True):
    """A step whose factor is refused at a row of Zb."""
    if model.enable:
        model.write(ifs.CONTROL, 0)
    for i in range(10):
        model.write(ifs.base_address(i, i), F(-2.0 if i == row else 2.0))
    model.write(ifs.CONTROL, 1)
    model.step_start(0)
    assert model.step.aborted_row == row
    if finish:
        model.finish()


def pivot_registers(model):
    return model.read(ifs.EVENTS)[0] & ifs.PIVOT_ERROR, model.read(ifs.PIVOT_ROW)[0]


def test_id_by_revision():
    assert ifs.IfsModel().read(ifs.ID) == (0x49465301, ifs.OKAY)
    assert ifs.IfsModel(2).read(ifs.ID) == (0x49465302, ifs.OKAY)


def test_pivot_row_by_revision():
    for revision, first in ((1, False), (2, True)):
        model = pivot_model(revision)
        abort_at(model, 5)
        abort_at(model, 9)
        assert pivot_registers(model) == (ifs.PIVOT_ERROR, 5 if first else 9)

        # a clear keeps the row until the next abort
        model.write(ifs.EVENTS, ifs.PIVOT_ERROR)
        assert pivot_registers(model) == (0, 5 if first else 9)
        abort_at(model, 3)
        assert pivot_registers(model) == (ifs.PIVOT_ERROR, 3)

        # clearing another bit keeps PIVOT_ERROR and the row
        model.write(ifs.EVENTS, ifs.NO_SOLUTION | ifs.OVERRUN | ifs.DROPPED)
        abort_at(model, 7)
        assert pivot_registers(model) == (ifs.PIVOT_ERROR, 3 if first else 7)

        # the base matrix is SRAM and keeps its words through the reset
        model.reset_core()
        assert pivot_registers(model) == (0, 0)
        model.write(ifs.LINK_COUNT, 10)
        abort_at(model, 9)
        assert pivot_registers(model) == (ifs.PIVOT_ERROR, 9)


def test_abort_in_an_abandoned_step():
    for revision in (1, 2):
        model = pivot_model(revision)
        abort_at(model, 4, finish=False)
        assert model.busy() and pivot_registers(model) == (ifs.PIVOT_ERROR, 4)
        model.step_start(1)
        assert model.events == ifs.PIVOT_ERROR | ifs.OVERRUN and model.pivot_row == 4

        model.write(ifs.EVENTS, 0xF)
        abort_at(model, 6, finish=False)
        model.write(ifs.CONTROL, 0)
        assert model.events == ifs.PIVOT_ERROR and model.pivot_row == 6 and not model.busy()


# GENERATED CASES

def test_cases_are_current():
    import gen_cases
    for revision in (1, 2):
        for name, text in gen_cases.generate(revision).items():
            path = os.path.join(gen_cases.CASE_DIR, name + ".txt")
            with open(path) as handle:
                assert handle.read() == text, "%s is stale, run python3 tests/gen_cases.py --revision %d" % (
                    path, revision)


FORMS = {
    "reset_core": "n", "reset_axi": "n", "reset_both": "n", "idle": "n", "wait_done": "n",
    "reset_overlap": "nnn", "r_inflight": "a", "w_inflight": "ad",
    "step": "p", "beat": "h", "expect": "h", "w": "adr", "r": "adr", "wnb": "adr",
    "ws": "adsr", "rm": "addr", "poll": "addn", "mark": "k", "join": "", "expect_done": "",
    "end": "",
}
PATTERNS = {
    "n": r"[0-9]{1,9}", "p": r"[01]", "h": r"[0-3]?[0-9a-f]{1,19}", "a": r"[0-9a-f]{1,4}",
    "d": r"[0-9a-f]{1,8}", "r": r"[02]", "k": r"solve|switch", "s": r"[0-9a-f]",
}


def check_case_text(text):
    lines = text.splitlines()
    assert lines[0].startswith("# Generated by tests/gen_cases.py"), "header"
    commands = []
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        form = FORMS.get(words[0])
        assert form is not None and len(words) == len(form) + 1, (number, line)
        for letter, word in zip(form, words[1:]):
            assert re.fullmatch(PATTERNS[letter], word), (number, line)
        commands.append(words[0])
    assert commands and commands[-1] == "end" and commands.count("end") == 1


def test_case_format():
    case_dir = os.path.join(ROOT, "tests", "cases")
    names = sorted(name for name in os.listdir(case_dir) if name.endswith(".txt"))
    assert names
    for name in names:
        with open(os.path.join(case_dir, name)) as handle:
            check_case_text(handle.read())
    bad = "# Generated by tests/gen_cases.py\nbeat 4fffffffffffffffffffff\nend\n"
    try:
        check_case_text(bad)
    except AssertionError:
        return
    raise AssertionError("a beat wider than 78 bits was accepted")


def refused(build):
    try:
        build()
    except AssertionError:
        return True
    return False


def one_link_case():
    import gen_cases
    case = gen_cases.Case("guard", 1)
    case.configure(1, {(0, 0): (0, False)}, [[F(2.5)]])
    case.write(ifs.CONTROL, 1)
    block = [[None] * 8 for _ in range(8)]
    block[0][0] = F(4.0)
    case.run_step({0: block}, wait=None)
    return case, block


def test_case_windows_are_guarded():
    import gen_cases

    def late_overrun():
        case, _ = one_link_case()
        case.idle(100)
        case.step()

    def early_overrun():
        case, _ = one_link_case()
        case.idle(4)
        case.step()

    def impedance_after_voltage(cycles):
        case, block = one_link_case()
        case.idle(cycles)
        case.send(case.block_beats(0, block))

    def beat_after_reset():
        case, _ = one_link_case()
        case.wait_done(8000)
        case.reset_core(16)
        case.step()

    def clear_after_settle():
        case, _ = one_link_case()
        case.wait_done(8000)
        case.step()
        case.beat(ifs.make_beat(ifs.RESERVED, 0, 0, 0, F(1.0)))
        case.write(ifs.RESERVED_COUNT, 0)
        assert case.lines[-2][0] == "idle %d" % gen_cases.SETTLE

    def base_write_in_flight(value):
        case, _ = one_link_case()
        case.wait_done(8000)
        case.write(ifs.CONTROL, 0)
        case.write_in_flight(ifs.base_address(0, 0), value)
        case.reset_overlap(0, 16, 16)

    assert refused(late_overrun)
    assert not refused(early_overrun)
    assert refused(lambda: base_write_in_flight(F(3.5)))
    assert not refused(lambda: base_write_in_flight(F(2.5)))
    assert refused(lambda: impedance_after_voltage(4))
    assert not refused(lambda: impedance_after_voltage(16))
    assert refused(beat_after_reset)
    assert not refused(clear_after_settle)


def refused_pivot_case(valid_factor=True):
    import gen_cases
    case = gen_cases.Case("guard", 1)
    gen_cases.ring_config(case, 12, 6)
    case.write(ifs.CONTROL, 1)
    blocks = case.blocks_for(range(6))
    if valid_factor:
        case.run_step(blocks, wait=8000)
    gen_cases.refused_step(case, blocks, 1, wait=None)
    return case


def test_abandon_after_a_refused_pivot_is_guarded():
    def overrun(cycles, valid_factor=True):
        case = refused_pivot_case(valid_factor)
        if cycles is None:
            case.idle_past_abort()
        else:
            case.idle(cycles)
        case.step()

    def disable_past_abort():
        case = refused_pivot_case()
        case.idle_past_abort()
        case.write(ifs.CONTROL, 0)
        assert case.model.events & ifs.PIVOT_ERROR and case.model.pivot_row == 1

    assert refused(lambda: overrun(20))
    assert not refused(lambda: overrun(None))
    assert refused(lambda: overrun(300))
    assert refused(lambda: overrun(None, valid_factor=False))
    assert not refused(disable_past_abort)


def run_all():
    failed = 0
    names = sorted(name for name in globals() if name.startswith("test_"))
    for name in names:
        try:
            globals()[name]()
            print("PASS", name)
        except AssertionError as error:
            failed += 1
            print("FAIL", name, error)
    print("%d passed, %d failed" % (len(names) - failed, failed))
    return failed == 0


if __name__ == "__main__":
    sys.exit(0 if run_all() else 1)
