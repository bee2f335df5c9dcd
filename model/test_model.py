# ============================================================================
# test_model.py
# Reference model checks against exact arithmetic
# ============================================================================

import math
import os
import random
import struct
import unittest
from fractions import Fraction
from unittest import mock

import gen_cases
import zcull_model as model
import zcull_number as number

# ---------------------------------------------------------------- fp32 values
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000
QUIET_NAN = 0x7FC00000
SIGNALLING_NAN = 0x7F800001
NEGATIVE_NAN = 0xFFC00001
NONFINITE_VALUES = (POSITIVE_INFINITY, NEGATIVE_INFINITY, QUIET_NAN, SIGNALLING_NAN, NEGATIVE_NAN)
POSITIVE_ZERO = 0x00000000
NEGATIVE_ZERO = 0x80000000
DENORMAL_VALUES = (0x00000001, 0x007FFFFF, 0x80000001, 0x807FFFFF, 0x00400000)

RANDOM_TRIANGLES = 3000


def fp32(value):
    return struct.unpack(">I", struct.pack(">f", value))[0]


def bits_of(value):
    return value if isinstance(value, int) else fp32(value)


def fp32_exact(bits):
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        return None
    if exponent == 0:
        magnitude = Fraction(fraction, 1 << 149)
    elif exponent >= 150:
        magnitude = Fraction(((1 << 23) | fraction) << (exponent - 150))
    else:
        magnitude = Fraction((1 << 23) | fraction, 1 << (150 - exponent))
    return -magnitude if sign else magnitude


def triangle_record(view, tag, vertices):
    record = model.KIND_TRIANGLE | (view << 3) | (tag << 4)
    for vertex_index, vertex in enumerate(vertices):
        for component, value in enumerate(vertex):
            record |= bits_of(value) << (32 * (4 * vertex_index + component) + 32)
    return record


def parameter_record(view, quadrant, values):
    record = model.KIND_PARAMS | (view << 3)
    record |= quadrant << 32
    for index, value in enumerate(values):
        record |= bits_of(value) << (32 * (index + 1) + 32)
    return record


def clear_record(view, value):
    return model.KIND_CLEAR | (view << 3) | (value << 32)


def control_record(view, enable):
    return model.KIND_CONTROL | (view << 3) | (int(enable) << 32)


def converted_parameters(values):
    codes = []
    nonfinite = False
    for value in values:
        code, flag = number.convert_fp32(bits_of(value))
        codes.append(code)
        nonfinite = nonfinite or flag
    return model.QuadrantParameters(tuple(codes), nonfinite)


# ============================================================================
# Exact reference
# ============================================================================
def exact_quadrant(parameter_bits, vertex_bits):
    parameters = [fp32_exact(bits) for bits in parameter_bits]
    vertices = [[fp32_exact(bits) for bits in vertex] for vertex in vertex_bits]
    if None in parameters or any(None in vertex for vertex in vertices):
        return None
    ramp_x, ramp_y, scale_x, offset_x, scale_y, offset_y = parameters
    bins_x = []
    bins_y = []
    depths = []
    for x, y, z, w in vertices:
        scaled_w = w + ramp_x * x + ramp_y * y
        if scaled_w <= 0:
            return None
        bins_x.append(math.floor((x / scaled_w * scale_x + offset_x) / 32))
        bins_y.append(math.floor((y / scaled_w * scale_y + offset_y) / 32))
        depths.append(max(0, min(65535, math.floor(z / scaled_w * 65535))))
    x0, x1, y0, y1 = min(bins_x), max(bins_x), min(bins_y), max(bins_y)
    nearest = min(depths)
    if x0 > 31 or x1 < 0 or y0 > 31 or y1 < 0:
        return (True, None, nearest)
    return (False, (max(x0, 0), min(x1, 31), max(y0, 0), min(y1, 31)), nearest)


def exact_culls(nearest, rect, coarse, fine_words):
    x0, x1, y0, y1 = rect
    coarse_cull = all(nearest > coarse[(cy << 2) | cx]
                      for cy in range(y0 >> 3, (y1 >> 3) + 1)
                      for cx in range(x0 >> 3, (x1 >> 3) + 1))
    fine_cull = False
    if (x0 >> 1) == (x1 >> 1) and (y0 >> 1) == (y1 >> 1):
        word = fine_words(((y0 >> 1) << 4) | (x0 >> 1))
        fine_cull = all(nearest > (word >> (16 * (((y & 1) << 1) | (x & 1)))) & 0xFFFF
                        for y in range(y0, y1 + 1) for x in range(x0, x1 + 1))
    return coarse_cull or fine_cull


def sign_reach(vertex_bits):
    if any((bits >> 23) & 0xFF == 0xFF for vertex in vertex_bits for bits in vertex):
        return 0xF
    mask = 0
    for quadrant in range(4):
        x_side = quadrant & 1
        y_side = quadrant >> 1
        if any(vertex[0] >> 31 == x_side for vertex in vertex_bits) and \
           any(vertex[1] >> 31 == y_side for vertex in vertex_bits):
            mask |= 1 << quadrant
    return mask


def contains(outer, inner):
    return outer[0] <= inner[0] and inner[1] <= outer[1] and outer[2] <= inner[2] and inner[3] <= outer[3]


# ---------------------------------------------------------------- property check
# Returns a list of violations for one triangle against four quadrant parameter
# sets, with far values drawn near the exact depth so that both outcomes occur.
def check_triangle(parameter_sets, vertex_values, rng, label=""):
    vertex_bits = [[bits_of(value) for value in vertex] for vertex in vertex_values]
    record = triangle_record(0, 0, vertex_bits)
    vertices, nonfinite = model.convert_vertices(record)
    reach = model.reach_mask(vertices, nonfinite)
    violations = []
    if reach != sign_reach(vertex_bits):
        violations.append("%s reach %x, sign bits give %x" % (label, reach, sign_reach(vertex_bits)))

    for quadrant in range(4):
        if not (reach >> quadrant) & 1:
            continue
        parameter_bits = [bits_of(value) for value in parameter_sets[quadrant]]
        footprint = model.quadrant_footprint(converted_parameters(parameter_bits), vertices, nonfinite)
        exact = exact_quadrant(parameter_bits, vertex_bits)
        where = "%s quadrant %d" % (label, quadrant)

        if exact is None:
            if not footprint.whole:
                violations.append("%s not whole although exact w' <= 0 or non-finite" % where)
            continue
        exact_empty, exact_rect, exact_nearest = exact
        if footprint.whole:
            continue

        # (a) rectangle
        if not exact_empty:
            if footprint.empty:
                violations.append("%s empty, exact rectangle %s" % (where, exact_rect))
            elif not contains(footprint.rect, exact_rect):
                violations.append("%s rectangle %s misses exact %s" % (where, footprint.rect, exact_rect))

        # (b) nearest depth
        if footprint.nearest > exact_nearest:
            violations.append("%s nearest %d beyond exact %d" % (where, footprint.nearest, exact_nearest))

        # (c) no false cull
        if exact_empty or footprint.empty:
            continue
        coarse = [max(0, min(0xFFFF, exact_nearest + rng.randint(-3, 1))) for _ in range(16)]
        words = {}

        def fine_words(address):
            if address not in words:
                entries = [max(0, min(0xFFFF, exact_nearest + rng.randint(-3, 1))) for _ in range(4)]
                words[address] = sum(entry << (16 * index) for index, entry in enumerate(entries))
            return words[address]

        word = fine_words(model.fine_address(footprint.rect[0], footprint.rect[2])) \
            if footprint.fine_eligible else None
        test = model.depth_test(footprint, True, coarse, word)
        if test.culled and not exact_culls(exact_nearest, exact_rect, coarse, fine_words):
            violations.append("%s culled, exact depth %d is visible" % (where, exact_nearest))
    return violations


# ============================================================================
# Random inputs
# ============================================================================
def in_r(rng, low_exponent, high_exponent, negative=False):
    significand = rng.randrange(1 << 15, 1 << 16)
    value = Fraction(significand, 1 << 15) * Fraction(2) ** rng.randint(low_exponent, high_exponent)
    return -float(value) if negative else float(value)


def lens_parameters(rng, tight=False):
    sets = []
    for quadrant in range(4):
        magnitude_x = rng.uniform(0.05, 0.5)
        magnitude_y = rng.uniform(0.05, 0.5)
        if tight:
            magnitude_x = in_r(rng, -4, -2)
            magnitude_y = in_r(rng, -4, -2)
        negative_x = quadrant & 1
        negative_y = quadrant >> 1
        sets.append((
            -magnitude_x if negative_x else magnitude_x,
            -magnitude_y if negative_y else magnitude_y,
            1024.0 * (1 + magnitude_x),
            1024.0 if negative_x else 0.0,
            1024.0 * (1 + magnitude_y),
            1024.0 if negative_y else 0.0))
    return sets


def wild_parameters(rng):
    sets = []
    for _ in range(4):
        sets.append(tuple(random_bits(rng) for _ in range(6)))
    return sets


def random_bits(rng):
    choice = rng.random()
    if choice < 0.05:
        return rng.choice(NONFINITE_VALUES + DENORMAL_VALUES + (POSITIVE_ZERO, NEGATIVE_ZERO))
    if choice < 0.10:
        return rng.getrandbits(32)
    sign = rng.getrandbits(1)
    exponent = rng.randint(1, 254) if choice < 0.2 else 127 + rng.randint(-24, 24)
    return (sign << 31) | (exponent << 23) | rng.getrandbits(23)


def plausible_vertex(rng, spread=1.2):
    w = rng.uniform(0.1, 50.0)
    return (rng.uniform(-spread, spread) * w, rng.uniform(-spread, spread) * w,
            rng.uniform(-0.2, 1.2) * w, w)


def tight_vertex(rng):
    return (in_r(rng, -3, 0, rng.random() < 0.5), in_r(rng, -3, 0, rng.random() < 0.5),
            in_r(rng, -2, -1), in_r(rng, -1, 0))


def parameter_float(value):
    exact = fp32_exact(bits_of(value))
    if exact is None:
        return 0.0
    return float(exact)


def cancelling_vertex(rng, parameters):
    ramp_x, ramp_y = (parameter_float(value) for value in parameters[:2])
    w = rng.uniform(0.5, 4.0)
    y = rng.uniform(-1.0, 1.0) * w
    target = w * 10.0 ** -rng.uniform(0, 7) * rng.choice((-1, 1, 1))
    if abs(ramp_x) < 1e-30 or abs(ramp_x) > 1e30:
        return plausible_vertex(rng)
    x = (target - w - ramp_y * y) / ramp_x
    if not abs(x) < 1e30:
        return plausible_vertex(rng)
    return (x, y, rng.uniform(0.0, 1.0) * w, w)


def boundary_vertex(rng, parameters):
    ramp_x, ramp_y, scale_x, offset_x = (parameter_float(value) for value in parameters[:4])
    w = rng.uniform(0.5, 8.0)
    y = rng.uniform(-0.9, 0.9) * w
    pixel = 32.0 * rng.randint(0, 32) + rng.choice((0.0, 1e-4, -1e-4))
    if not 1e-30 < abs(scale_x) < 1e30:
        return plausible_vertex(rng)
    t = (pixel - offset_x) / scale_x
    denominator = 1 - ramp_x * t
    x = t * (w + ramp_y * y) / denominator if denominator != 0 else 0.0
    if not abs(x) < 1e30:
        return plausible_vertex(rng)
    return (x, y, rng.uniform(0.0, 1.0) * w, w)


def special_vertex(rng):
    vertex = list(plausible_vertex(rng))
    vertex[rng.randrange(4)] = rng.choice(NONFINITE_VALUES + DENORMAL_VALUES + (POSITIVE_ZERO, NEGATIVE_ZERO))
    return tuple(vertex)


def random_triangle(rng, parameter_sets):
    family = rng.random()
    if family < 0.30:
        centre = plausible_vertex(rng)
        spread = rng.choice((0.01, 0.05, 0.3))
        return [tuple(value * (1 + rng.uniform(-spread, spread)) if index != 3 else value
                      for index, value in enumerate(centre)) for _ in range(3)]
    if family < 0.45:
        return [plausible_vertex(rng) for _ in range(3)]
    if family < 0.60:
        return [tight_vertex(rng) for _ in range(3)]
    if family < 0.72:
        return [cancelling_vertex(rng, parameter_sets[rng.randrange(4)]) for _ in range(3)]
    if family < 0.84:
        return [boundary_vertex(rng, parameter_sets[rng.randrange(4)]) for _ in range(3)]
    if family < 0.92:
        return [tuple(random_bits(rng) for _ in range(4)) for _ in range(3)]
    return [special_vertex(rng) if rng.random() < 0.4 else plausible_vertex(rng) for _ in range(3)]


def random_parameters(rng):
    choice = rng.random()
    if choice < 0.6:
        return lens_parameters(rng)
    if choice < 0.8:
        return lens_parameters(rng, tight=True)
    return wild_parameters(rng)


def run_random_property(seed, count, family=random_triangle):
    rng = random.Random(seed)
    violations = []
    for index in range(count):
        if index % 50 == 0:
            parameter_sets = random_parameters(rng)
        triangle = family(rng, parameter_sets)
        violations += check_triangle(parameter_sets, triangle, rng, "triangle %d" % index)
    return violations


# ---------------------------------------------------------------- named cases
REVIEW_PARAMETERS = [(-1023 / 1024, 0.0, 0.5, 2.0, 0.5, 2.0)] * 4
REVIEW_VERTEX = (1.0, 0.5, 2.0 ** -11, 1 + 2.0 ** -17)
QUARTER_RAMPS = [(0.25 if not q & 1 else -0.25, 0.25 if not q >> 1 else -0.25, 1280.0,
                  1024.0 if q & 1 else 0.0, 1280.0, 1024.0 if q >> 1 else 0.0) for q in range(4)]
R4_TRIANGLE = [(POSITIVE_INFINITY, 1.0, 0.5, 1.0), (-2.0, 1.0, 0.5, 1.0), (-2.0, 2.0, 0.5, 1.0)]
R4_PARAMETERS = [(0.25, 0.25, 1280.0, 1024.0 if q & 1 else 0.0, 1280.0, 1024.0 if q >> 1 else 0.0)
                 for q in range(4)]
R7_TRIANGLE = [(0.0, 0.5, 0.5, 1.0), (0.3, 0.5, 0.5, 1.0), (0.3, 0.7, 0.5, 1.0)]
BASE_TRIANGLE = [(0.1, 0.2, 0.5, 1.0), (-0.2, 0.1, 0.6, 1.5), (0.05, -0.3, 0.4, 2.0)]


def round_nearest(value, direction):
    if value == 0:
        return Fraction(0), False
    negative = value < 0
    magnitude = -value if negative else value
    exponent = max(number.floor_log2(magnitude), -126)
    quantum = Fraction(2) ** (exponent - 15)
    rounded = round(magnitude / quantum) * quantum
    if rounded < number.MIN_NORMAL:
        rounded = number.MIN_NORMAL if magnitude * 2 >= number.MIN_NORMAL else Fraction(0)
    overflow = rounded >= number.OVERFLOW_BOUND
    if overflow:
        rounded = number.MAX_FINITE
    return (-rounded if negative else rounded), overflow


def successor(value):
    code = number.encode(value)
    magnitude = code & 0x7FFFFF
    if value == 0:
        return number.MIN_NORMAL
    if number.code_sign(code):
        below = magnitude - 1 if magnitude > 0x8000 else 0
        return -number.code_magnitude(below) if below else Fraction(0)
    if magnitude == 0x7F7FFF:
        return None
    return number.code_magnitude(magnitude + 1)


def predecessor(value):
    successor_of_negative = successor(-value)
    return None if successor_of_negative is None else -successor_of_negative


def random_r(rng):
    if rng.random() < 0.05:
        return Fraction(0)
    code = number.make_code(rng.getrandbits(1), rng.randint(1, 254), rng.getrandbits(15))
    return number.decode(code)


# ============================================================================
# Tests
# ============================================================================
class ConversionTest(unittest.TestCase):

    def test_truncation(self):
        bits = fp32(1.0 + 2.0 ** -15 + 2.0 ** -16 + 2.0 ** -23)
        code, nonfinite = number.convert_fp32(bits)
        self.assertFalse(nonfinite)
        self.assertEqual(number.decode(code), 1 + Fraction(1, 1 << 15))
        code, _ = number.convert_fp32(fp32(-3.0 - 2.0 ** -20))
        self.assertEqual(number.decode(code), -3)

    def test_zero_and_denormal(self):
        for bits in (POSITIVE_ZERO, NEGATIVE_ZERO) + DENORMAL_VALUES:
            code, nonfinite = number.convert_fp32(bits)
            self.assertFalse(nonfinite)
            self.assertEqual(number.decode(code), 0)
            self.assertEqual(number.code_sign(code), bits >> 31)

    def test_nonfinite(self):
        for bits in NONFINITE_VALUES:
            self.assertTrue(number.convert_fp32(bits)[1])

    def test_intervals_hold_the_input(self):
        rng = random.Random(11)
        for _ in range(2000):
            bits = random_bits(rng)
            exact = fp32_exact(bits)
            if exact is None:
                continue
            code, _ = number.convert_fp32(bits)
            low, high = number.signed_interval(code)
            self.assertTrue(low <= exact <= high, hex(bits))
        self.assertEqual(number.signed_interval(number.convert_fp32(POSITIVE_ZERO)[0]),
                         (0, number.MIN_NORMAL))
        self.assertEqual(number.signed_interval(number.convert_fp32(NEGATIVE_ZERO)[0]),
                         (-number.MIN_NORMAL, 0))

    def test_largest_magnitude_upper_end(self):
        code, _ = number.convert_fp32(0x7F7FFFFF)
        self.assertEqual(number.magnitude_interval(code)[1], number.OVERFLOW_BOUND)


class DirectedOperationTest(unittest.TestCase):

    def assert_directed(self, result, exact, direction, label):
        value, overflow = result
        if direction == number.DOWN:
            if exact < -number.MAX_FINITE:
                self.assertTrue(overflow, label)
                return
            self.assertFalse(overflow and exact < number.OVERFLOW_BOUND, label)
            if overflow:
                return
            self.assertLessEqual(value, exact, label)
            above = successor(value)
            self.assertTrue(above is None or above > exact, label)
        else:
            if exact > number.MAX_FINITE:
                self.assertTrue(overflow, label)
                return
            self.assertFalse(overflow and exact > -number.OVERFLOW_BOUND, label)
            if overflow:
                return
            self.assertGreaterEqual(value, exact, label)
            below = predecessor(value)
            self.assertTrue(below is None or below < exact, label)
        number.encode(value)

    def test_against_fractions(self):
        rng = random.Random(5)
        for _ in range(3000):
            a = abs(random_r(rng))
            b = abs(random_r(rng))
            if rng.random() < 0.3:
                b = b * Fraction(2) ** rng.randint(-20, 20)
                b = number.round_onto_r(b, number.DOWN)[0]
            label = "%s %s" % (a, b)
            self.assert_directed(number.mul_dn(a, b), a * b, number.DOWN, "mul_dn " + label)
            self.assert_directed(number.mul_up(a, b), a * b, number.UP, "mul_up " + label)
            c = random_r(rng)
            d = random_r(rng)
            if rng.random() < 0.3:
                d = -c + number.round_onto_r(c * Fraction(rng.randint(-9, 9), 1 << rng.randint(8, 40)),
                                             number.DOWN)[0]
                d = number.round_onto_r(d, number.DOWN)[0]
            label = "%s %s" % (c, d)
            self.assert_directed(number.add_dn(c, d), c + d, number.DOWN, "add_dn " + label)
            self.assert_directed(number.add_up(c, d), c + d, number.UP, "add_up " + label)
            if a > 0:
                self.assert_directed(number.rcp_dn(a), 1 / a, number.DOWN, "rcp_dn %s" % a)
                self.assert_directed(number.rcp_up(a), 1 / a, number.UP, "rcp_up %s" % a)

    def test_underflow(self):
        tiny = Fraction(1, 1 << 100)
        self.assertEqual(number.mul_dn(tiny, Fraction(1, 1 << 30)), (0, False))
        self.assertEqual(number.mul_up(tiny, Fraction(1, 1 << 30)), (number.MIN_NORMAL, False))
        difference = -Fraction(1, 1 << 141)
        low = number.MIN_NORMAL
        high = number.MIN_NORMAL - difference
        self.assertEqual(number.add_dn(low, -high), (-number.MIN_NORMAL, False))
        self.assertEqual(number.add_up(low, -high), (0, False))

    def test_overflow(self):
        largest = number.MAX_FINITE
        self.assertEqual(number.mul_dn(Fraction(1 << 127), Fraction(2)), (largest, True))
        just_above = 1 + Fraction(1, 1 << 17)
        self.assertEqual(number.mul_dn(largest, just_above), (largest, False))
        self.assertTrue(number.mul_up(largest, just_above)[1])
        self.assertTrue(number.add_dn(-largest, -number.MIN_NORMAL)[1])
        self.assertEqual(number.add_up(-largest, -number.MIN_NORMAL), (-largest, False))
        self.assertEqual(number.rcp_up(number.MIN_NORMAL), (Fraction(1 << 126), False))

    def test_exact_zero_sum(self):
        value, overflow = number.add_dn(Fraction(3), Fraction(-3))
        self.assertEqual(value, 0)
        self.assertFalse(overflow)
        self.assertEqual(number.encode(value), 0)

    def test_wrong_rounding_is_caught(self):
        with self.assertRaises(AssertionError):
            with mock.patch.object(number, "round_onto_r", round_nearest):
                self.assert_directed(number.rcp_dn(Fraction(3, 2)), Fraction(2, 3),
                                     number.DOWN, "rcp_dn 3/2")


class PropertyTest(unittest.TestCase):

    def test_random_triangles(self):
        violations = run_random_property(2024, RANDOM_TRIANGLES)
        self.assertEqual(violations[:10], [])

    def test_review_case(self):
        vertex = REVIEW_VERTEX
        triangle = [vertex, vertex, vertex]
        exact = exact_quadrant([bits_of(v) for v in REVIEW_PARAMETERS[0]],
                               [[bits_of(c) for c in v] for v in triangle])
        self.assertEqual(exact[1][0], 15)
        pixel = 1 / (1 + Fraction(1, 1 << 17) - Fraction(1023, 1024)) * Fraction(1, 2) + 2
        self.assertAlmostEqual(float(pixel), 510.03, places=2)
        self.assertEqual(check_triangle(REVIEW_PARAMETERS, triangle, random.Random(1)), [])
        vertices, _ = model.convert_vertices(triangle_record(0, 0, triangle))
        footprint = model.quadrant_footprint(converted_parameters(REVIEW_PARAMETERS[0]), vertices, False)
        self.assertFalse(footprint.whole)
        self.assertTrue(footprint.rect[0] <= 15 <= footprint.rect[1])

    def test_r4_nonfinite_vertex(self):
        stream = model.ZcullModel()
        for quadrant in range(4):
            stream.process(parameter_record(0, quadrant, R4_PARAMETERS[quadrant]))
        stream.process(control_record(0, True))
        stream.process(clear_record(0, 0))
        result = stream.process(triangle_record(0, 7, R4_TRIANGLE))
        self.assertEqual(result.reach, 0xF)
        for quadrant in result.quadrants:
            self.assertTrue(quadrant.footprint.whole)
            self.assertTrue(quadrant.kept)
        self.assertEqual((result.record >> 25) & 0x1F, 0xF << 1)
        self.assertEqual(check_triangle(R4_PARAMETERS, R4_TRIANGLE, random.Random(2)), [])

    def test_r7_axis_zero(self):
        vertices, nonfinite = model.convert_vertices(triangle_record(0, 0, R7_TRIANGLE))
        self.assertEqual(model.reach_mask(vertices, nonfinite), 0x1)
        negative = [(NEGATIVE_ZERO,) + R7_TRIANGLE[0][1:]] + R7_TRIANGLE[1:]
        vertices, nonfinite = model.convert_vertices(triangle_record(0, 0, negative))
        self.assertEqual(model.reach_mask(vertices, nonfinite), 0x3)
        footprint = model.quadrant_footprint(converted_parameters(QUARTER_RAMPS[1]), vertices, False)
        self.assertEqual(footprint.rect[:2], (31, 31))
        for triangle in (R7_TRIANGLE, negative):
            self.assertEqual(check_triangle(QUARTER_RAMPS, triangle, random.Random(3)), [])

    def test_nonfinite_in_each_component(self):
        for vertex in range(3):
            for component in range(4):
                for value in NONFINITE_VALUES:
                    triangle = [list(v) for v in BASE_TRIANGLE]
                    triangle[vertex][component] = value
                    vertices, nonfinite = model.convert_vertices(triangle_record(0, 0, triangle))
                    self.assertTrue(nonfinite)
                    self.assertEqual(model.reach_mask(vertices, nonfinite), 0xF)
                    for quadrant in range(4):
                        footprint = model.quadrant_footprint(
                            converted_parameters(QUARTER_RAMPS[quadrant]), vertices, nonfinite)
                        self.assertEqual(footprint, model.WHOLE_FOOTPRINT)

    def test_nonfinite_parameter(self):
        vertices, _ = model.convert_vertices(triangle_record(0, 0, BASE_TRIANGLE))
        for index in range(6):
            values = list(QUARTER_RAMPS[0])
            values[index] = QUIET_NAN
            footprint = model.quadrant_footprint(converted_parameters(values), vertices, False)
            self.assertTrue(footprint.whole)

    def test_signed_zero_and_denormal_in_each_component(self):
        rng = random.Random(4)
        for vertex in range(3):
            for component in range(4):
                for value in (POSITIVE_ZERO, NEGATIVE_ZERO) + DENORMAL_VALUES:
                    triangle = [list(v) for v in BASE_TRIANGLE]
                    triangle[vertex][component] = value
                    for parameters in (QUARTER_RAMPS, REVIEW_PARAMETERS):
                        self.assertEqual(check_triangle(parameters, triangle, rng), [])

    def test_scaled_w_zero_and_negative(self):
        for x in (-2.0, -3.0, -2.0 - 2.0 ** -20):
            triangle = [(0.1, 0.1, 0.5, 1.0), (x, -2.0, 0.5, 1.0), (0.1, -0.1, 0.5, 1.0)]
            vertices, _ = model.convert_vertices(triangle_record(0, 0, triangle))
            footprint = model.quadrant_footprint(converted_parameters(QUARTER_RAMPS[0]), vertices, False)
            self.assertTrue(footprint.whole)
            footprint = model.quadrant_footprint(converted_parameters(QUARTER_RAMPS[3]), vertices, False)
            self.assertFalse(footprint.whole)
            self.assertEqual(check_triangle(QUARTER_RAMPS, triangle, random.Random(5)), [])

    def test_negative_w_lifted_by_ramp(self):
        triangle = [(4.0, 4.0, 0.5, -1.0), (4.5, 4.0, 0.5, -1.0), (4.0, 4.5, 0.5, -1.0)]
        vertices, _ = model.convert_vertices(triangle_record(0, 0, triangle))
        footprint = model.quadrant_footprint(converted_parameters(QUARTER_RAMPS[0]), vertices, False)
        self.assertFalse(footprint.whole)
        self.assertEqual(check_triangle(QUARTER_RAMPS, triangle, random.Random(6)), [])


class BadModelTest(unittest.TestCase):
    # Each test patches in a wrong model and expects the property check to fail.

    def test_nearest_rounding_fails(self):
        with mock.patch.object(number, "round_onto_r", round_nearest):
            violations = run_random_property(2024, 1000)
        self.assertNotEqual(violations, [])

    def test_point_inputs_fail(self):
        with mock.patch.object(number, "up", lambda magnitude: magnitude):
            violations = check_triangle(REVIEW_PARAMETERS, [REVIEW_VERTEX] * 3, random.Random(1))
            self.assertNotEqual(violations, [])
            violations = run_random_property(2024, 1000)
            self.assertNotEqual(violations, [])


    def test_cull_on_equal_depth_fails(self):
        def culls_on_equal(nearest, rect, coarse):
            x0, x1, y0, y1 = rect
            return all(nearest >= coarse[(cy << 2) | cx]
                       for cy in range(y0 >> 3, (y1 >> 3) + 1)
                       for cx in range(x0 >> 3, (x1 >> 3) + 1))

        with mock.patch.object(model, "coarse_culls", culls_on_equal):
            violations = run_random_property(2024, 1000)
        self.assertTrue(any("visible" in violation for violation in violations))


class StreamTest(unittest.TestCase):

    def setUp(self):
        self.stream = model.ZcullModel()
        for view in range(2):
            for quadrant in range(4):
                self.stream.process(parameter_record(view, quadrant, QUARTER_RAMPS[quadrant]))

    def small_triangle(self, view, tag, depth):
        return triangle_record(view, tag, [(0.01, 0.01, depth, 1.0), (0.02, 0.01, depth, 1.0),
                                           (0.01, 0.02, depth, 1.0)])

    def test_reset_state(self):
        stream = model.ZcullModel()
        self.assertEqual(stream.epoch, [0, 0])
        self.assertEqual(stream.cull_enable, [False, False])
        self.assertEqual(stream.parameters[1][3], model.RESET_PARAMETERS)
        self.assertTrue(all(entry == 0xFFFF for view in stream.coarse for tile in view for entry in tile))
        self.assertTrue(all(entry == 0xFFFF for view in stream.fine for tile in view for entry in tile))

    def test_clear_advances_epoch_and_wraps(self):
        for count in range(1, 6):
            self.stream.process(clear_record(0, 0x1000 + count))
            self.assertEqual(self.stream.epoch, [count & 3, 0])
        self.assertEqual(self.stream.coarse[0][2][5], 0x1005)
        self.assertEqual(self.stream.fine[0][3][1000], 0x1005)
        self.assertEqual(self.stream.coarse[1][2][5], 0xFFFF)

    def test_cull_needs_enable(self):
        self.stream.process(clear_record(0, 0x100))
        result = self.stream.process(self.small_triangle(0, 1, 0.5))
        self.assertEqual(result.record & (1 << 25), 0)
        self.stream.process(control_record(0, True))
        result = self.stream.process(self.small_triangle(0, 2, 0.5))
        self.assertEqual((result.record >> 25) & 0x1F, 1)
        self.assertEqual(result.record >> 32, 0)
        self.assertEqual((result.record >> 30) & 3, 1)

    def test_fine_update_culls_and_stale_update_drops(self):
        self.stream.process(control_record(0, True))
        result = self.stream.process(self.small_triangle(0, 3, 0.5))
        footprint = result.quadrants[0].footprint
        self.assertTrue(result.quadrants[0].test.fine_request)
        x0, x1, y0, y1 = footprint.rect
        stale = model.pack_update(0, 0, x0, y0, 0x10, 0xFFFF, 1)
        self.assertFalse(self.stream.apply_update(stale))
        for x in range(x0, x1 + 1):
            for y in range(y0, y1 + 1):
                self.assertTrue(self.stream.apply_update(model.pack_update(0, 0, x, y, 0x10, 0xFFFF, 0)))
        result = self.stream.process(self.small_triangle(0, 4, 0.5))
        self.assertTrue(result.quadrants[0].test.fine_cull)
        self.assertFalse(result.quadrants[0].test.coarse_cull)
        self.assertEqual((result.record >> 25) & 1, 1)

    def test_coarse_update_culls(self):
        self.stream.process(control_record(1, True))
        self.stream.process(clear_record(1, 0xFFFF))
        self.assertTrue(self.stream.apply_update(model.pack_update(1, 0, 3, 3, 0xFFFF, 0x20, 1)))
        result = self.stream.process(self.small_triangle(1, 5, 0.5))
        self.assertTrue(result.quadrants[0].test.coarse_cull)
        self.assertEqual((result.record >> 25) & 1, 1)

    def test_reserved_kinds_are_dropped(self):
        before = (list(self.stream.epoch), list(self.stream.cull_enable))
        for kind in range(4, 8):
            self.assertIsNone(self.stream.process(kind | (0xFFFF << 32) | (1 << 3)))
        self.assertEqual((list(self.stream.epoch), list(self.stream.cull_enable)), before)

    def test_parameters_apply_in_order(self):
        first = self.stream.process(self.small_triangle(1, 6, 0.5))
        self.stream.process(parameter_record(1, 0, (0.25, 0.25, 1280.0, 512.0, 1280.0, 0.0)))
        second = self.stream.process(self.small_triangle(1, 7, 0.5))
        self.assertEqual(first.quadrants[0].footprint.rect[0], 0)
        self.assertEqual(second.quadrants[0].footprint.rect[0], 16)

    def test_reset_clears_state(self):
        self.stream.process(control_record(0, True))
        self.stream.process(clear_record(0, 0))
        self.stream.reset()
        self.assertEqual(self.stream.epoch, [0, 0])
        result = self.stream.process(self.small_triangle(0, 8, 0.5))
        self.assertEqual((result.record >> 25) & 1, 0)


class CaseFileTest(unittest.TestCase):

    def test_case_files_are_current(self):
        for name, build in gen_cases.CASES.items():
            for suffix, text in gen_cases.case_files(build()).items():
                path = os.path.join(gen_cases.CASE_DIRECTORY, name + suffix)
                with self.subTest(path=name + suffix):
                    self.assertTrue(os.path.exists(path), "missing, run model/gen_cases.py")
                    with open(path) as handle:
                        self.assertEqual(handle.read(), text, "stale, run model/gen_cases.py")

    def test_tile_case_files_are_current(self):
        for name, build in gen_cases.TILE_CASES.items():
            for suffix, text in gen_cases.tile_case_files(build()).items():
                path = os.path.join(gen_cases.CASE_DIRECTORY, name + suffix)
                with self.subTest(path=name + suffix):
                    self.assertTrue(os.path.exists(path), "missing, run model/gen_cases.py")
                    with open(path) as handle:
                        self.assertEqual(handle.read(), text, "stale, run model/gen_cases.py")

    def test_case_triangles_hold_property(self):
        rng = random.Random(8)
        for name in ("special", "clear", "random", "reset"):
            parameter_bits = [[(0,) * 6 for _ in range(4)] for _ in range(2)]
            violations = []
            for record in gen_cases.CASES[name]().records:
                kind = model.record_kind(record)
                view = model.record_view(record)
                if kind == model.KIND_PARAMS:
                    quadrant = model.record_word(record, 0) & 3
                    parameter_bits[view][quadrant] = tuple(model.record_word(record, 1 + index)
                                                           for index in range(6))
                elif kind == model.KIND_TRIANGLE:
                    vertices = [[model.record_word(record, 4 * v + c) for c in range(4)] for v in range(3)]
                    violations += check_triangle(parameter_bits[view], vertices, rng,
                                                 "%s tag %x" % (name, model.record_tag(record)))
            self.assertEqual(violations[:10], [], name)

    def test_case_sizes(self):
        for name, build in gen_cases.CASES.items():
            stream = build()
            self.assertLessEqual(len(stream.records), 3000, name)
            for record in stream.records:
                self.assertLess(record, 1 << 416, name)


if __name__ == "__main__":
    unittest.main()
