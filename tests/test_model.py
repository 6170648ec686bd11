# Reference model tests

import random
import struct
import sys
from fractions import Fraction
from pathlib import Path

import numpy
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import bary_model as model  # noqa: E402

NAN = model.CANONICAL_NAN
PLUS_INF = model.POSITIVE_INFINITY
MINUS_INF = model.NEGATIVE_INFINITY
PLUS_ZERO = 0x00000000
MINUS_ZERO = 0x80000000
MAX_FINITE = 0x7F7FFFFF
MIN_NORMAL = 0x00800000


def bits(value):
    return model.float_to_bits(value)


def power_of_two(exponent, sign=0):
    return sign << 31 | (exponent + 127) << 23


# Independent rounding reference

def exact_value(pattern):
    """Exact value of a finite pattern from the host's float, denormals read as zero."""
    if (pattern >> 23) & 0xFF == 0:
        return Fraction(0)
    return Fraction(struct.unpack("<f", struct.pack("<I", pattern))[0])


def reference_round(value):
    """Round a nonzero Fraction to FP32 bits with Python's half-even round(), flush and overflow."""
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    scaled = round(magnitude / Fraction(2) ** (exponent - 23))
    if scaled == 1 << 24:
        scaled >>= 1
        exponent += 1
    if exponent < -126:
        return sign << 31
    if exponent > 127:
        return MINUS_INF if sign else PLUS_INF
    return sign << 31 | (exponent + 127) << 23 | (scaled - (1 << 23))


def reference_plane(a, b, c, x, y):
    return exact_value(a) * Fraction(x, 16) + exact_value(b) * Fraction(y, 16) + exact_value(c)


def random_finite(generator, low=-40, high=40):
    exponent = generator.randint(low, high)
    return generator.randint(0, 1) << 31 | (exponent + 127) << 23 | generator.getrandbits(23)


def plane_cases(count, seed=7):
    """Random finite plane inputs near both limits, some built so that two or three terms cancel."""
    generator = random.Random(seed)
    ranges = ((-40, 40, -60, 40), (-126, -100, -126, -110), (100, 127, 110, 127))
    cases = []
    for index in range(count):
        low, high, c_low, c_high = ranges[index % 7 % 3]
        a = random_finite(generator, low, high)
        b = random_finite(generator, low, high)
        c = random_finite(generator, c_low, c_high)
        x = generator.randint(0, 1023)
        y = generator.randint(0, 1023)
        if index % 3 == 0 and x and y:
            target = -exact_value(a) * Fraction(x, 16) / Fraction(y, 16)
            if Fraction(2) ** -126 < abs(target) < Fraction(2) ** 127:
                b = bits(float(target)) ^ generator.randint(0, 3)
        if index % 5 == 4:
            partial = exact_value(a) * Fraction(x, 16) + exact_value(b) * Fraction(y, 16)
            if Fraction(2) ** -126 < abs(partial) < Fraction(2) ** 127:
                c = bits(float(-partial)) ^ generator.randint(0, 3)
        cases.append((a, b, c, x, y))
    return cases


def plane_mismatches(evaluate, cases):
    mismatches = []
    for case in cases:
        exact = reference_plane(*case)
        if exact == 0:
            continue
        if evaluate(*case) != reference_round(exact):
            mismatches.append(case)
    return mismatches


# Plane evaluation: exact and rounded cases

def test_plane_exact_sum():
    assert model.plane_eval(bits(1.0), bits(2.0), bits(0.5), 16, 32) == bits(5.5)
    assert model.plane_eval(bits(-0.25), bits(0.125), bits(3.0), 1023, 1023) == bits(-0.125 * 1023 / 16 + 3.0)
    assert model.plane_eval(bits(1.0), bits(1.0), bits(0.0), 1, 0) == bits(1 / 16)


def test_plane_ties_to_even():
    # 1 + 2**-24 is halfway between 1 and 1 + 2**-23 and goes to the even 1
    assert model.plane_eval(power_of_two(-24), PLUS_ZERO, bits(1.0), 16, 0) == 0x3F800000

    # 1 + 2**-23 + 2**-24 is halfway and goes up to the even 1 + 2**-22
    assert model.plane_eval(power_of_two(-24), PLUS_ZERO, 0x3F800001, 16, 0) == 0x3F800002

    # a far smaller third term breaks the tie upward
    assert model.plane_eval(power_of_two(-24), power_of_two(-100), bits(1.0), 16, 16) == 0x3F800001

    # and downward when it is negative
    assert model.plane_eval(power_of_two(-24), power_of_two(-100, 1), 0x3F800001, 16, 16) == 0x3F800001


def test_plane_cancellation():
    # 3*1 - 1.5*2 cancels exactly and leaves the tiny c
    assert model.plane_eval(bits(3.0), bits(-1.5), bits(1e-30), 16, 32) == bits(1e-30)

    # (1 + 2**-23) * 3/16 - 3/16 leaves 3 * 2**-27, below the precision of either product
    assert model.plane_eval(0x3F800001, bits(-0.1875), PLUS_ZERO, 3, 16) == 0x32C00000


def test_plane_term_far_below():
    assert model.plane_eval(bits(1.0), PLUS_ZERO, power_of_two(-100), 16, 0) == bits(1.0)
    assert model.plane_eval(bits(1.0), PLUS_ZERO, power_of_two(-100, 1), 16, 0) == bits(1.0)
    assert model.plane_eval(power_of_two(100), bits(-3.0), power_of_two(-120), 16, 16) == power_of_two(100)


def test_plane_overflow():
    assert model.plane_eval(MAX_FINITE, PLUS_ZERO, MAX_FINITE, 16, 0) == PLUS_INF
    assert model.plane_eval(MAX_FINITE | 1 << 31, PLUS_ZERO, MAX_FINITE | 1 << 31, 16, 0) == MINUS_INF

    # MAX_FINITE + half an ulp is a tie between the odd MAX_FINITE and 2**128, so it overflows
    assert model.plane_eval(power_of_two(103), PLUS_ZERO, MAX_FINITE, 16, 0) == PLUS_INF

    # just below that tie it stays finite
    assert model.plane_eval(power_of_two(103), power_of_two(80, 1), MAX_FINITE, 16, 16) == MAX_FINITE

    # a product alone can reach beyond 2**128 from a finite coefficient
    assert model.plane_eval(power_of_two(125), PLUS_ZERO, PLUS_ZERO, 1023, 0) == PLUS_INF


def test_plane_flush_to_zero():
    # 2**-126 - 2**-127 = 2**-127 is flushed with the sign of the sum
    assert model.plane_eval(power_of_two(-126, 1), PLUS_ZERO, MIN_NORMAL, 8, 0) == PLUS_ZERO
    assert model.plane_eval(power_of_two(-126), PLUS_ZERO, MIN_NORMAL | 1 << 31, 8, 0) == MINUS_ZERO

    # 2**-126 - 2**-150 has 24 bits, stays below 2**-126 and is flushed
    assert model.plane_eval(0x80800001, power_of_two(-126, 1), power_of_two(-125), 8, 8) == PLUS_ZERO

    # 2**-126 - 2**-151 rounds at unbounded exponent to 2**-126 and is kept
    assert model.plane_eval(0x80800001, power_of_two(-126, 1), power_of_two(-125), 4, 12) == MIN_NORMAL


def test_plane_nan_and_infinity():
    one = bits(1.0)
    assert model.plane_eval(0x7FC00000, one, one, 1, 1) == NAN
    assert model.plane_eval(one, 0x7F800001, one, 1, 1) == NAN
    assert model.plane_eval(one, one, 0xFFC12345, 1, 1) == NAN
    assert model.plane_eval(0xFFFFFFFF, PLUS_INF, one, 1, 1) == NAN

    # infinity times a zero position
    assert model.plane_eval(PLUS_INF, one, one, 0, 1) == NAN
    assert model.plane_eval(one, MINUS_INF, one, 1, 0) == NAN

    # infinities of both signs
    assert model.plane_eval(PLUS_INF, MINUS_INF, one, 1, 1) == NAN
    assert model.plane_eval(MINUS_INF, one, PLUS_INF, 1, 1) == NAN

    # one sign of infinity wins over finite terms
    assert model.plane_eval(PLUS_INF, MAX_FINITE | 1 << 31, one, 1, 1023) == PLUS_INF
    assert model.plane_eval(PLUS_INF, PLUS_INF, one, 1, 1) == PLUS_INF
    assert model.plane_eval(one, one, MINUS_INF, 0, 0) == MINUS_INF
    assert model.plane_eval(PLUS_ZERO, MINUS_INF, MAX_FINITE, 5, 3) == MINUS_INF


def test_plane_signed_zeros():
    assert model.plane_eval(MINUS_ZERO, MINUS_ZERO, MINUS_ZERO, 5, 7) == MINUS_ZERO
    assert model.plane_eval(MINUS_ZERO, MINUS_ZERO, PLUS_ZERO, 5, 7) == PLUS_ZERO
    assert model.plane_eval(PLUS_ZERO, MINUS_ZERO, MINUS_ZERO, 5, 7) == PLUS_ZERO

    # a zero position gives a zero term with the sign of the coefficient
    assert model.plane_eval(bits(-1.0), bits(-2.0), MINUS_ZERO, 0, 0) == MINUS_ZERO
    assert model.plane_eval(bits(1.0), bits(-2.0), MINUS_ZERO, 0, 0) == PLUS_ZERO

    # exact cancellation of nonzero terms gives +0 in both orders
    assert model.plane_eval(bits(1.0), PLUS_ZERO, bits(-1.0), 16, 0) == PLUS_ZERO
    assert model.plane_eval(bits(-1.0), MINUS_ZERO, bits(1.0), 16, 0) == PLUS_ZERO
    assert model.plane_eval(bits(-1.0), bits(1.0), MINUS_ZERO, 16, 16) == PLUS_ZERO

    # denormal inputs are zeros of their own sign
    assert model.plane_eval(0x80000001, 0x807FFFFF, MINUS_ZERO, 9, 9) == MINUS_ZERO
    assert model.plane_eval(0x00000001, PLUS_ZERO, bits(1.0), 16, 0) == bits(1.0)
    assert model.plane_eval(0x807FFFFF, PLUS_INF, bits(1.0), 16, 0) == NAN


def test_plane_matches_fraction_reference():
    cases = plane_cases(3000)
    mismatches = plane_mismatches(model.plane_eval, cases)
    print(f"plane evaluation: {len(cases)} random cases, {len(mismatches)} mismatches")
    assert not mismatches


def test_fraction_reference_catches_wrong_rounding(monkeypatch):
    """A planted round-half-up must be caught by the same comparison."""
    def round_half_up(sign, magnitude, lsb_exponent):
        drop = magnitude.bit_length() - 24
        if drop > 0:
            magnitude += 1 << (drop - 1)
        return correct(sign, magnitude & ~((1 << max(drop, 0)) - 1), lsb_exponent)

    correct = model.round_and_pack
    tie_case = (power_of_two(-24), PLUS_ZERO, bits(1.0), 16, 0)
    monkeypatch.setattr(model, "round_and_pack", round_half_up)
    mismatches = plane_mismatches(model.plane_eval, [tie_case] + plane_cases(300))
    print(f"planted round half up: {len(mismatches)} mismatches")
    assert tie_case in mismatches


# Reciprocal

def test_rcp_seed_table():
    assert len(model.RCP_SEED_TABLE) == 128
    assert model.RCP_SEED_TABLE[0] == 510
    assert model.RCP_SEED_TABLE[127] == 257
    assert all(257 <= seed <= 510 for seed in model.RCP_SEED_TABLE)
    for index, seed in enumerate(model.RCP_SEED_TABLE):
        exact = Fraction(2 ** 17, 257 + 2 * index)
        assert abs(seed - exact) < Fraction(1, 2)
    lines = model.rcp_seed_table_sv().splitlines()
    assert len(lines) == 128
    assert lines[0] == "7'h00: rcp_seed = 9'h1FE;"
    assert lines[127] == "7'h7F: rcp_seed = 9'h101;"
    assert model.rcp_seed_table_hex().splitlines()[1] == "1FA"


def test_rcp_mantissa_exhaustive():
    """Every one of the 2**23 - 1 nonzero fractions, run through rcp_steps on numpy arrays."""
    mantissa = numpy.arange(1, 1 << 23, dtype=numpy.int64) + (1 << 23)
    steps = model.rcp_steps(mantissa, numpy.array(model.RCP_SEED_TABLE, dtype=numpy.int64))
    result = steps["result"]

    # check the stated widths
    assert steps["m1"].max() <= 1 << 16
    assert steps["a1"].max() < 1 << 25
    assert 0 < steps["b1"].min() and steps["b1"].max() < 1 << 25
    assert steps["y1"].max() < 1 << 26
    assert 0 < steps["e2"].min() and steps["e2"].max() < 1 << 35
    assert 0 <= steps["d2"].min() and steps["d2"].max() < 1 << 16
    assert steps["y2"].max() < 1 << 30
    assert result.min() >= 1 << 23 and result.max() < 1 << 24

    # compare with 2**47 / M in ulps of 2**-24
    error = (result * mantissa - (1 << 47)) / mantissa
    nearest = ((1 << 48) // mantissa + 1) >> 1
    correct = numpy.count_nonzero(result == nearest)
    print(f"rcp exhaustive: error {error.min():.4f} to {error.max():.4f} ulp, "
          f"{correct} of {len(mantissa)} correctly rounded")
    assert numpy.abs(error).max() < 0.55


def test_rcp_scalar_matches_array():
    generator = random.Random(3)
    table = numpy.array(model.RCP_SEED_TABLE, dtype=numpy.int64)
    samples = [generator.randrange(1, 1 << 23) | 1 << 23 for _ in range(2000)]
    samples += [(index << 16 | 1 << 23) + delta for index in range(1, 128) for delta in (-1, 0, 1)]
    array = model.rcp_steps(numpy.array(samples, dtype=numpy.int64), table)["result"]
    assert [model.rcp_mantissa(m) for m in samples] == array.tolist()


def test_rcp_values():
    assert model.rcp(bits(3.0)) == 0x3EAAAAAB
    assert model.rcp(bits(-0.75)) == bits(-4 / 3)
    assert model.rcp(bits(1.0)) == bits(1.0)
    assert model.rcp(bits(-2.0)) == bits(-0.5)
    assert model.rcp(bits(0.125)) == bits(8.0)
    assert model.rcp(MIN_NORMAL) == power_of_two(126)

    # The true value 2**125 * (1 + 2**-24 + 2**-48 ...) lies just above a tie, and the result is
    # the lower neighbour, 0.5 ulp away: the reciprocal is close but not always correctly rounded.
    assert model.rcp(0x00FFFFFF) == 0x7E000000


def test_rcp_matches_fraction_reference():
    generator = random.Random(5)
    worst = Fraction(0)
    for _ in range(3000):
        v = random_finite(generator, -126, 125)
        result = model.rcp(v)
        ulp = Fraction(2) ** (((result >> 23) & 0xFF) - 127 - 23)
        worst = max(worst, abs(exact_value(result) - 1 / exact_value(v)) / ulp)
    print(f"rcp: 3000 random values, worst error {float(worst):.4f} ulp")
    assert worst < Fraction(55, 100)


def test_rcp_specials_and_underflow():
    assert model.rcp(PLUS_ZERO) == PLUS_INF
    assert model.rcp(MINUS_ZERO) == MINUS_INF
    assert model.rcp(0x00000001) == PLUS_INF
    assert model.rcp(0x807FFFFF) == MINUS_INF
    assert model.rcp(PLUS_INF) == PLUS_ZERO
    assert model.rcp(MINUS_INF) == MINUS_ZERO
    assert model.rcp(0x7FC00000) == NAN
    assert model.rcp(0xFF800001) == NAN

    # 2**126 gives 2**-126 exactly, anything larger underflows and flushes
    assert model.rcp(power_of_two(126)) == MIN_NORMAL
    assert model.rcp(power_of_two(126, 1)) == MIN_NORMAL | 1 << 31
    assert model.rcp(power_of_two(126) + 1) == PLUS_ZERO
    assert model.rcp(power_of_two(127, 1)) == MINUS_ZERO
    assert model.rcp(MAX_FINITE) == PLUS_ZERO


# Final multiply

def test_mul_values_and_ties():
    assert model.mul(bits(1.5), bits(2.0)) == bits(3.0)
    assert model.mul(bits(-1.5), bits(2.0)) == bits(-3.0)

    # (1 + 2**-23)**2 = 1 + 2**-22 + 2**-46 rounds down
    assert model.mul(0x3F800001, 0x3F800001) == 0x3F800002

    # 1.5 * (1 + 2**-23) is a tie between fractions 1 and 2, goes to 2
    assert model.mul(bits(1.5), 0x3F800001) == 0x3FC00002

    # 1.5 * (1 + 3 * 2**-23) is a tie between fractions 4 and 5, goes to 4
    assert model.mul(bits(1.5), 0x3F800003) == 0x3FC00004


def test_mul_overflow_and_flush():
    assert model.mul(MAX_FINITE, bits(2.0)) == PLUS_INF
    assert model.mul(MAX_FINITE, bits(-1.0000001)) == MINUS_INF
    assert model.mul(MIN_NORMAL, bits(0.5)) == PLUS_ZERO
    assert model.mul(MIN_NORMAL, bits(-0.5)) == MINUS_ZERO

    # (2 - 2**-23) * 2**-126 times 0.5 * (1 + 2**-23) rounds up to 2**-126 and is kept
    assert model.mul(0x00FFFFFF, 0x3F000001) == MIN_NORMAL


def test_mul_specials():
    assert model.mul(PLUS_ZERO, PLUS_INF) == NAN
    assert model.mul(MINUS_INF, 0x00000001) == NAN
    assert model.mul(0x7FC00000, bits(1.0)) == NAN
    assert model.mul(bits(1.0), 0xFF800001) == NAN
    assert model.mul(PLUS_INF, bits(-2.0)) == MINUS_INF
    assert model.mul(MINUS_INF, MINUS_INF) == PLUS_INF
    assert model.mul(MINUS_ZERO, bits(5.0)) == MINUS_ZERO
    assert model.mul(MINUS_ZERO, MINUS_ZERO) == PLUS_ZERO
    assert model.mul(0x807FFFFF, bits(3.0)) == MINUS_ZERO


def test_mul_matches_fraction_reference():
    generator = random.Random(11)
    mismatches = 0
    for _ in range(3000):
        u = random_finite(generator, -90, 90)
        r = random_finite(generator, -90, 90)
        exact = exact_value(u) * exact_value(r)
        if model.mul(u, r) != reference_round(exact):
            mismatches += 1
    print(f"mul: 3000 random cases, {mismatches} mismatches")
    assert mismatches == 0


# Centroid

TIE_TABLE = tuple(
    ((-7, -7), (3, 4), (4, 3), (-5, 0), (0, 5), (1, 1), (-1, -1), (0, 0)) for _ in range(4))


def test_centroid_nearest_and_ties():
    # pixel 0: samples 1 and 2 tie at 25, the lower index wins
    # pixel 1: samples 0 and 3, sample 3 is nearer
    # pixel 2: samples 3, 4, 1 all at 25, sample 1 wins
    # pixel 3: samples 5 and 6 tie at 2, sample 5 wins
    coverage = 0b00000110 | 0b00001001 << 8 | 0b00011010 << 16 | 0b01100000 << 24
    assert model.centroid(coverage, 8, TIE_TABLE) == [(3, 4), (-5, 0), (3, 4), (1, 1)]


def test_centroid_empty_and_full():
    assert model.centroid(0, 8, TIE_TABLE) == [(0, 0)] * 4
    assert model.centroid(0xFFFFFFFF, 8, TIE_TABLE) == [(0, 0)] * 4

    # with 4 samples the bits of samples 4..7 are ignored
    assert model.centroid(0xF0F0F0F0, 4, TIE_TABLE) == [(0, 0)] * 4
    assert model.centroid(0xFFFFFF0F, 4, TIE_TABLE) == [(0, 0)] * 4
    assert model.centroid(0x000000F1, 4, TIE_TABLE) == [(-7, -7), (0, 0), (0, 0), (0, 0)]

    # one sample per pixel is always full or empty
    assert model.centroid(0x01000100, 1, TIE_TABLE) == [(0, 0)] * 4


# Records of a quad

COEFFICIENTS = [bits(value) for value in (
    0.01, 0.02, 0.3,
    0.0, 0.01, 0.5,
    0.001, 0.002, 1.0,
    1.0, 2.0, 3.0,
    4.0, 5.0, 6.0,
)]


def make_quad(requests, samples_code=2, coverage=0x0F0F030F):
    center, centroid, all_samples = (bool(requests >> k & 1) for k in range(3))
    return model.Quad(coverage=coverage, slot=5, quad_x=3, quad_y=4, samples_code=samples_code,
                      center=center, centroid=centroid, all_samples=all_samples, tag=0xBEEF)


def test_quad_word_round_trip():
    quad = make_quad(0b101)
    word = model.pack_quad(quad)
    assert word == 0xBEEF_16040305_0F0F030F
    assert model.unpack_quad(word | 0xFFFF << 80 | 0b111 << 61 | 0b111 << 53 | 0b111 << 45) == quad


def test_record_order_and_count():
    table = model.standard_table(4)
    quad = make_quad(0b111)
    records = model.quad_records(model.pack_quad(quad), COEFFICIENTS, table)
    assert len(records) == 25
    assert [last for _, last in records] == [False] * 24 + [True]

    points = model.quad_points(quad, table)
    kinds = [(point.pixel, point.kind, point.sample) for point in points]
    per_pixel = [("center", 0), ("centroid", 0)] + [("sample", s) for s in range(4)]
    assert kinds == [(pixel, kind, s) for pixel in range(4) for kind, s in per_pixel]

    # pixel 1 centroid: samples 0 and 1 both at 40, sample 0 wins
    assert (points[7].x, points[7].y) == (16 * 7 + 8 - 2, 16 * 8 + 8 - 6)
    assert (points[8].x, points[8].y) == (16 * 7 + 8 - 2, 16 * 8 + 8 - 6)


def test_header_only_quad():
    records = model.quad_records(model.pack_quad(make_quad(0b000)), COEFFICIENTS)
    assert len(records) == 1
    assert records[0][1] is True


def test_header_fields():
    quad = make_quad(0b110, samples_code=3, coverage=0x0000030F)
    header, last = model.quad_records(model.pack_quad(quad), COEFFICIENTS, model.DEFAULT_TABLE)[0]
    assert not last
    assert header & 0xFFFFFFFF == 0x0000030F
    assert (header >> 32) & 0xFFFF == 0xBEEF
    assert (header >> 48) & 0x1F == 3
    assert (header >> 56) & 0x1F == 4
    assert (header >> 64) & 0x1F == 0b11011
    assert (header >> 96) == model.pack_table_byte((1, -3)) << 8 | model.pack_table_byte((1, -3))
    clear = (1 << 128) - 1
    for low, width in ((0, 32), (32, 16), (48, 5), (56, 5), (64, 5), (96, 32)):
        clear &= ~(((1 << width) - 1) << low)
    assert header & clear == 0


def test_point_record_values():
    quad = make_quad(0b001, coverage=0)
    record = model.quad_records(model.pack_quad(quad), COEFFICIENTS)[1][0]
    x, y = 6.5, 8.5
    one_w = model.plane_eval(*COEFFICIENTS[6:9], 104, 136)
    assert model.bits_to_float(one_w) == pytest.approx(0.001 * x + 0.002 * y + 1.0, rel=1e-7)
    reciprocal = model.rcp(one_w)
    assert model.unpack_record(record) == (
        model.mul(model.plane_eval(*COEFFICIENTS[0:3], 104, 136), reciprocal),
        model.mul(model.plane_eval(*COEFFICIENTS[3:6], 104, 136), reciprocal),
        bits(26.5),
        bits(74.5),
    )


# Setup beats, packets, ring frames and table registers

def test_setup_and_packet_beats():
    coefficients = [0x1000 + w for w in range(15)]
    beats = model.setup_beats(0xA5, coefficients, reserved=0x123456)
    assert beats[0] == 0x1002_00001001_00001000 << 32 | 0x123456A5
    assert beats[1] == 0x00001006_00001005_00001004_00001003
    assert beats[3] == 0x0000100E_0000100D_0000100C_0000100B
    assert model.unpack_setup_beats(beats) == (0xA5, coefficients)

    quad_word = 0x0123_4567_89AB_CDEF_0011_2233
    packet = model.packet_beats(quad_word, beats)
    assert [beat & 0xFFFFFFFF for beat in packet] == [0x00112233, 0x89ABCDEF, 0x01234567, 0]
    assert all(beat >> 32 == setup for beat, setup in zip(packet, beats))
    assert model.unpack_packet_beats(packet) == (quad_word, beats)


def test_ring_frames_and_table_registers():
    frame = model.Frame(operation=model.RING_READ, status=model.RING_BUSY, count=31, address=0x0D, data=0xBEEF)
    word = model.pack_frame(frame)
    assert word == 1 << 30 | 2 << 28 | 31 << 23 | 0x0D << 16 | 0xBEEF
    assert model.unpack_frame(word) == frame
    assert model.top_identity_register() == 0x1002

    # register 6 holds pixel 1, samples 4 and 5
    table = model.DEFAULT_TABLE
    assert model.table_register(table, 6) == model.pack_table_byte((-7, -1)) << 8 | model.pack_table_byte((-5, 5))
    assert model.pack_table_byte((-5, 5)) == 0x5B
    assert model.table_from_registers(model.table_registers(table)) == table

    changed = model.write_table_register(table, 0x0F, 0x8778)
    assert changed[3][6] == (-8, 7) and changed[3][7] == (7, -8)
    assert changed[:3] == table[:3] and changed[3][:6] == table[3][:6]


# Top node and tile enable register

def request(operation, address, data=0, count=0):
    return model.Frame(operation=operation, status=model.RING_REQUEST, count=count, address=address, data=data)


def read_enable(node):
    return node.take(request(model.RING_READ, model.TILE_ENABLE_ADDRESS))


def write_enable(node, data):
    return node.take(request(model.RING_WRITE, model.TILE_ENABLE_ADDRESS, data))


def powered_node():
    node = model.TopNode()
    node.power_up()
    return node


def test_top_node_statuses():
    node = powered_node()
    identity = node.take(request(model.RING_READ, 0x00, 0x5555))
    assert (identity.status, identity.data) == (model.RING_DONE, 0x1002)
    assert node.take(request(model.RING_WRITE, 0x00, 0x0001)).status == model.RING_ERROR
    assert node.take(request(model.RING_READ, 0x02)).status == model.RING_ERROR
    assert node.take(request(model.RING_WRITE, 0x7F, 0x0001)).status == model.RING_ERROR
    for operation in (2, 3):
        assert node.take(request(operation, model.TILE_ENABLE_ADDRESS, 0x00FF)).status == model.RING_ERROR
    assert node.ring_enable == node.core_enable == model.ALL_TILES

    # a broadcast is passed unchanged and other counts are counted down
    broadcast = request(model.RING_WRITE, model.TILE_ENABLE_ADDRESS, 0x0000, count=model.RING_BROADCAST)
    assert node.take(broadcast) == broadcast
    assert node.take(request(model.RING_READ, model.TILE_ENABLE_ADDRESS, count=5)).count == 4
    done = model.Frame(model.RING_WRITE, model.RING_DONE, 0, model.TILE_ENABLE_ADDRESS, 0x0000)
    assert node.take(done) == done
    assert node.ring_enable == node.core_enable == model.ALL_TILES


def test_tile_enable_write_crosses_then_reads_back():
    node = powered_node()
    assert read_enable(node).data == model.ALL_TILES

    # the write is done at once, and the crossing is busy until its handshake completes
    assert write_enable(node, 0x0F0F).status == model.RING_DONE
    assert node.ring_enable == 0x0F0F and node.core_enable == model.ALL_TILES
    assert read_enable(node).status == model.RING_BUSY
    assert write_enable(node, 0x1234).status == model.RING_BUSY
    assert node.serve()
    assert node.core_enable == 0x0F0F
    assert read_enable(node).status == model.RING_BUSY
    assert node.complete()

    answer = read_enable(node)
    assert (answer.status, answer.data) == (model.RING_DONE, 0x0F0F)
    assert node.ring_enable == node.core_enable == 0x0F0F


def test_tile_enable_after_each_reset():
    node = powered_node()
    write_enable(node, 0x00F0)
    node.settle()

    print("ring reset alone: ring copy at once, core copy after the refresh")
    node.ring_reset()
    assert node.ring_enable == model.ALL_TILES and node.core_enable == 0x00F0
    assert read_enable(node).status == model.RING_BUSY
    assert node.settle() == 1
    assert node.core_enable == model.ALL_TILES
    assert read_enable(node).data == model.ALL_TILES

    print("core reset alone: core copy cleared at once, ring copy kept and sent back as the reload")
    write_enable(node, 0x0003)
    node.settle()
    node.core_reset()
    assert node.core_enable == 0 and node.ring_enable == 0x0003
    node.see_reload()
    assert read_enable(node).status == model.RING_BUSY
    assert write_enable(node, 0x0001).status == model.RING_BUSY
    node.settle()
    assert read_enable(node).status == model.RING_BUSY
    assert node.core_enable == 0
    node.core_reset_end()
    assert node.settle() == 1
    assert node.ring_enable == node.core_enable == 0x0003
    answer = read_enable(node)
    assert (answer.status, answer.data) == (model.RING_DONE, 0x0003)

    print("a write in the first idle cycle after a ring reset is sent instead of the refresh")
    write_enable(node, 0x0300)
    node.settle()
    node.ring_reset()
    assert write_enable(node, 0x0500).status == model.RING_DONE
    assert node.settle() == 1
    assert node.ring_enable == node.core_enable == 0x0500


def test_core_reset_while_a_write_crosses():
    print("core reset before the core side loads the write: the write takes effect after it")
    node = powered_node()
    assert write_enable(node, 0x0C00).status == model.RING_DONE
    node.core_reset()
    assert not node.serve()
    assert node.core_enable == 0
    node.core_reset_end()
    assert node.settle() == 1
    assert node.ring_enable == node.core_enable == 0x0C00
    assert not node.reload

    print("core reset after the core side loaded it: the reload brings the write back")
    node = powered_node()
    write_enable(node, 0x0C00)
    node.serve()
    node.core_reset()
    assert node.core_enable == 0
    node.core_reset_end()
    assert node.settle() == 2
    assert node.ring_enable == node.core_enable == 0x0C00


def test_ring_reset_while_a_write_crosses():
    for core_took in (False, True):
        node = powered_node()
        write_enable(node, 0x0001)
        node.ring_reset(core_took=core_took)
        assert node.core_enable == (0x0001 if core_took else model.ALL_TILES)
        node.settle()
        assert node.ring_enable == node.core_enable == model.ALL_TILES


def test_write_before_the_node_sees_a_core_reset():
    node = powered_node()
    write_enable(node, 0x00FF)
    node.settle()
    node.core_reset()
    node.core_reset_end()

    # check the read that the node answers before it sees the reload
    answer = read_enable(node)
    assert (answer.status, answer.data) == (model.RING_DONE, 0x00FF)
    assert node.core_enable == 0

    # a write in that window takes effect, and no reload follows
    assert write_enable(node, 0x0011).status == model.RING_DONE
    assert node.settle() == 1
    assert node.ring_enable == node.core_enable == 0x0011


def test_core_reset_keeps_the_ring_copy():
    for value in (0x0000, 0x0001, 0x8000, 0xA5A5, 0xFFFF):
        print(f"core reset with 0x01 at {value:04X}")
        node = powered_node()
        write_enable(node, value)
        node.settle()

        node.core_reset()
        assert node.ring_enable == value
        node.settle()
        assert node.ring_enable == value
        node.core_reset_end()
        assert node.settle() == 1

        answer = read_enable(node)
        assert (answer.status, answer.data) == (model.RING_DONE, value)
        assert node.ring_enable == node.core_enable == value


def test_core_copy_holds_no_tile_until_the_reload():
    node = powered_node()
    write_enable(node, 0x0300)
    node.settle()
    credits = [2] * 16
    both = (True, True)
    queue = [20, 21, 22]

    # walk the reload one step at a time, core reset included
    node.core_reset()
    for step in (node.see_reload, node.start, node.serve, node.core_reset_end):
        step()
        print(f"core copy after {step.__name__}: {node.core_enable:04X}")
        assert node.core_enable == 0
        assert model.pick_tile(credits, both, node.core_enable) is None
        tile, left, credits_left = model.dispatch(queue, credits, both, node.core_enable)
        assert tile is None and left == queue and credits_left == credits
        assert read_enable(node).status == model.RING_BUSY

    # load the reload once the core side leaves reset
    assert node.serve()
    assert node.core_enable == node.ring_enable == 0x0300
    assert model.pick_tile(credits, both, node.core_enable) == 8
    order = []
    while queue:
        tile, queue, credits = model.dispatch(queue, credits, both, node.core_enable)
        order.append(tile)
    assert order == [8, 9, 8]

    assert node.complete()
    answer = read_enable(node)
    assert (answer.status, answer.data) == (model.RING_DONE, 0x0300)


def test_core_reset_at_each_step_of_a_write():
    steps = ("see_reload", "start", "serve", "complete") * 3
    cases = 0
    for begin in range(len(steps) + 1):
        for end in range(begin, len(steps) + 1):
            node = powered_node()
            write_enable(node, 0x0F0F)
            node.settle()
            assert write_enable(node, 0x00F0).status == model.RING_DONE

            # step the crossing with the reset placed around steps begin to end - 1
            for index in range(len(steps) + 1):
                if index == begin:
                    node.core_reset()
                if index == end:
                    node.core_reset_end()
                if node.core_in_reset:
                    assert node.core_enable == 0
                assert node.core_enable in (0, 0x0F0F, 0x00F0)
                if index < len(steps):
                    getattr(node, steps[index])()

            node.settle()
            assert node.ring_enable == node.core_enable == 0x00F0
            answer = read_enable(node)
            assert (answer.status, answer.data) == (model.RING_DONE, 0x00F0)
            cases += 1
    print(f"core reset against a crossing write: {cases} placements")


def test_read_before_the_node_sees_a_core_reset():
    for reset_ended in (False, True):
        print(f"read before the node sees the reset, reset ended {reset_ended}")
        node = powered_node()
        write_enable(node, 0x5A00)
        node.settle()
        node.core_reset()
        if reset_ended:
            node.core_reset_end()

        answer = read_enable(node)
        assert (answer.status, answer.data) == (model.RING_DONE, 0x5A00)
        assert node.core_enable == 0
        node.see_reload()
        assert read_enable(node).status == model.RING_BUSY

        node.core_reset_end()
        assert node.settle() == 1
        assert node.ring_enable == node.core_enable == 0x5A00
        answer = read_enable(node)
        assert (answer.status, answer.data) == (model.RING_DONE, 0x5A00)


def test_power_up_enables_every_tile():
    generator = random.Random(29)
    steps = ("see_reload", "start", "serve", "complete")
    trials = 400
    for trial in range(trials):
        node = model.TopNode()
        node.ring_enable = generator.getrandbits(16)
        node.core_enable = generator.getrandbits(16)
        if generator.random() < 0.5:
            write_enable(node, generator.getrandbits(16))
            if generator.random() < 0.5:
                node.serve()

        # apply both resets in either order, with crossing steps between them
        ring_first = trial % 2 == 1
        if trial < 2:
            node.power_up(ring_first=ring_first)
        else:
            if ring_first:
                node.ring_reset(core_took=generator.random() < 0.5)
            else:
                node.core_reset()
            for _ in range(generator.randint(0, 6)):
                getattr(node, generator.choice(steps))()
            if ring_first:
                node.core_reset()
            else:
                node.ring_reset()
            node.core_reset_end()
            node.settle()

        assert node.ring_enable == node.core_enable == model.ALL_TILES
        answer = read_enable(node)
        assert (answer.status, answer.data) == (model.RING_DONE, model.ALL_TILES)
    print(f"power-up: {trials} random start states, 0xFFFF in both copies")


def test_read_value_bounds_the_core_copy():
    generator = random.Random(31)
    events = ("read", "write", "core_reset", "core_reset_end", "see_reload", "start", "serve", "complete")
    weights = (6, 3, 1, 2, 4, 4, 4, 4)
    node = powered_node()
    bound = None
    reads = 0

    # hold the core copy to the last done read, or 0, until a write or ring reset
    for _ in range(20000):
        event = generator.choices(events, weights)[0]
        if generator.random() < 0.005:
            node.ring_reset(core_took=generator.random() < 0.5)
            bound = None
        elif event == "read":
            answer = read_enable(node)
            if answer.status == model.RING_DONE:
                bound = answer.data
                reads += 1
        elif event == "write":
            if write_enable(node, generator.choice((0, 0xFFFF, generator.getrandbits(16)))).status == model.RING_DONE:
                bound = None
        else:
            getattr(node, event)()

        if node.core_in_reset:
            assert node.core_enable == 0
        if bound is not None:
            assert node.core_enable in (0, bound)

    node.core_reset_end()
    node.settle()
    assert node.ring_enable == node.core_enable
    print(f"random node events: {reads} done reads, each bounding the core copy")
    assert reads > 100


# Scheduler

def reference_pick(credits, row_free, tile_enable):
    """Sort the eligible tiles by credits, most first, then by index."""
    eligible = [t for t in range(16) if tile_enable >> t & 1 and row_free[t // 8] and credits[t] > 0]
    if not eligible:
        return None
    return sorted(eligible, key=lambda t: (-credits[t], t))[0]


def pick_cases(count, seed=13):
    generator = random.Random(seed)
    cases = []
    for _ in range(count):
        credits = [generator.choice((0, 0, 1, 2)) for _ in range(16)]
        row_free = (generator.random() < 0.8, generator.random() < 0.8)
        tile_enable = generator.choice((0xFFFF, 0, generator.getrandbits(16), generator.getrandbits(16)))
        cases.append((credits, row_free, tile_enable))
    return cases


def pick_mismatches(pick, cases):
    return [case for case in cases if pick(*case) != reference_pick(*case)]


def test_pick_with_mask():
    credits = [1] * 16
    credits[3] = 2
    credits[12] = 2
    both = (True, True)
    assert model.pick_tile(credits, both) == 3
    assert model.pick_tile(credits, both, 0xFFFF & ~(1 << 3)) == 12
    assert model.pick_tile(credits, both, 0xFFFF & ~(1 << 3 | 1 << 12)) == 0

    # a disabled tile with two credits loses to an enabled one with one
    assert model.pick_tile(credits, both, 1 << 7 | 1 << 12 | 1 << 15) == 12
    assert model.pick_tile(credits, both, 1 << 7 | 1 << 15) == 7
    assert model.pick_tile(credits, (False, True), 1 << 7 | 1 << 15) == 15
    assert model.pick_tile(credits, (True, False), 1 << 15) is None
    assert model.pick_tile(credits, both, 0) is None
    assert model.pick_tile([0] * 16, both) is None


def test_pick_matches_reference():
    cases = pick_cases(4000)
    mismatches = pick_mismatches(model.pick_tile, cases)
    print(f"scheduler pick: {len(cases)} random cases, {len(mismatches)} mismatches")
    assert not mismatches


def test_pick_reference_catches_ignored_mask(monkeypatch):
    """A planted pick that ignores the mask must be caught by the same comparison."""
    correct = model.pick_tile

    def ignore_mask(credits, row_free, tile_enable=model.ALL_TILES):
        return correct(credits, row_free)

    monkeypatch.setattr(model, "pick_tile", ignore_mask)
    mismatches = pick_mismatches(model.pick_tile, pick_cases(400))
    print(f"planted pick without the mask: {len(mismatches)} mismatches")
    assert mismatches


def test_no_tile_enabled_holds_quads_in_order():
    queue = [10, 11, 12, 13]
    credits = [2] * 16
    both = (True, True)
    for _ in range(5):
        tile, queue, credits = model.dispatch(queue, credits, both, 0)
        assert tile is None
    assert queue == [10, 11, 12, 13] and credits == [2] * 16

    # enabling tiles 5 and 9 resumes with the oldest quad, two credits each
    order = []
    while queue:
        tile, rest, credits = model.dispatch(queue, credits, both, 1 << 5 | 1 << 9)
        assert tile is not None
        order.append((queue[0], tile))
        queue = rest
    assert order == [(10, 5), (11, 9), (12, 5), (13, 9)]
