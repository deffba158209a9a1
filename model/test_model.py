# ============================================================================
# test_model.py : hand-worked checks of the reference model
# ============================================================================

import random
import unittest
from fractions import Fraction
from unittest import mock

import trv_model as model
from trv_model import Answer, Node, Ray

ONE = 0x3F800000
HALF = 0x3F000000
TWO = 0x40000000
MINUS_ONE = 0xBF800000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
QNAN = 0x7FC00000

UNIT_BOX = (0, ONE, 0, ONE, 0, ONE)


# ============================================================================
# Rounding and conversion
# ============================================================================

ROUND_CASES = [
    (1, 3, False, 0x3EAAAA),
    (1, 3, True, 0x3EAAAB),
    (-1, 3, False, 0xBEAAAB),
    (-1, 3, True, 0xBEAAAA),
    (1, 1, True, 0x3F8000),
    (-3, 1, False, 0xC04000),
    (2 ** 128, 1, False, 0x7F7FFF),
    (2 ** 128, 1, True, 0x7F8000),
    (-2 ** 128, 1, True, 0xFF7FFF),
    (-2 ** 128, 1, False, 0xFF8000),
    (2 ** 128 - 2 ** 112, 1, True, 0x7F7FFF),
    (2 ** 128 - 2 ** 112 + 1, 1, False, 0x7F7FFF),
    (2 ** 128 - 2 ** 112 + 1, 1, True, 0x7F8000),
    (1, 2 ** 126, False, 0x008000),
    (1, 2 ** 127, True, 0x000000),
    (-1, 2 ** 127, False, 0x800000),
    (2 ** 17 - 1, 2 ** 143, True, 0x008000),
    (2 ** 17 - 1, 2 ** 143, False, 0x000000),
    (-(2 ** 17 - 1), 2 ** 143, False, 0x808000),
    (-(2 ** 17 - 1), 2 ** 143, True, 0x800000),
]

CONVERT_CASES = [
    (ONE, 0x3F8000, 0x3F8000),
    (0x3EAAAAAB, 0x3EAAAA, 0x3EAAAB),
    (0xBEAAAAAB, 0xBEAAAB, 0xBEAAAA),
    (QNAN, 0xFF8000, 0x7F8000),
    (0xFFC00000, 0xFF8000, 0x7F8000),
    (0x00000000, 0x000000, 0x000000),
    (0x80000000, 0x800000, 0x800000),
    (0x00000001, 0x000000, 0x000000),
    (0x807FFFFF, 0x800000, 0x800000),
    (0x7F7FFFFF, 0x7F7FFF, 0x7F8000),
    (0xFF7FFFFF, 0xFF8000, 0xFF7FFF),
    (POS_INF, 0x7F8000, 0x7F8000),
    (NEG_INF, 0xFF8000, 0xFF8000),
]


class RoundingTest(unittest.TestCase):

    def test_round24(self):
        for numerator, denominator, up, expected in ROUND_CASES:
            with self.subTest(value=(numerator, denominator), up=up):
                self.assertEqual(model.round24(Fraction(numerator, denominator), up), expected)

    def test_zero_keeps_given_sign(self):
        self.assertEqual(model.round24(Fraction(0), True, zero_sign=1), 0x800000)
        self.assertEqual(model.round24(Fraction(0), False, zero_sign=0), 0x000000)

    def test_tmin_tmax_conversion(self):
        for bits, tmin, tmax in CONVERT_CASES:
            with self.subTest(bits=hex(bits)):
                self.assertEqual(model.tmin_to_f24(bits), tmin)
                self.assertEqual(model.tmax_to_f24(bits), tmax)

    def test_result_is_nearest_in_direction(self):
        rng = random.Random(5)
        for _ in range(2000):
            value = Fraction(rng.randrange(1, 1 << 40), 1 << rng.randrange(0, 60))
            value *= Fraction(2) ** rng.randrange(-60, 60) * rng.choice((1, -1))
            for up in (False, True):
                bits = model.round24(value, up)
                step = -1 if up else 1
                order = model.f24_order(bits) + step
                neighbour = order if order >= 0 else 0x800000 | -order
                result, other = model.f24_value(bits), model.f24_value(neighbour)
                if up:
                    self.assertTrue(other < value <= result, (value, hex(bits)))
                else:
                    self.assertTrue(result <= value < other, (value, hex(bits)))

    def test_every_format_value_is_exact(self):
        for bits in range(0, 1 << 24, 997):
            if model.f24_exponent(bits) in (0, 255):
                continue
            value = model.f24_value(bits)
            self.assertEqual(model.round24(value, True), bits)
            self.assertEqual(model.round24(value, False), bits)


# ============================================================================
# Slab lane
# ============================================================================

SLAB_CASES = [
    (ONE, 0x00000000, 0x3EAAAAAB, 0, 0x3EAAAA),
    (ONE, 0x00000000, 0x3EAAAAAB, 1, 0x3EAAAB),
    (ONE, 0x00000000, 0xBEAAAAAB, 0, 0xBEAAAA),
    (ONE, 0x00000000, 0xBEAAAAAB, 1, 0xBEAAAB),
    (ONE, 0x35800000, ONE, 0, 0x3F7FFF),
    (ONE, 0x35800000, ONE, 1, 0x3F8000),
    (0x35800000, ONE, ONE, 0, 0xBF8000),
    (0x35800000, ONE, ONE, 1, 0xBF7FFF),
    (0x40400000, ONE, HALF, 0, 0x3F8000),
    (ONE, 0x40400000, TWO, 1, 0xC08000),

    (ONE, 0x80000001, ONE, 1, 0x3F8000),
    (0x00400000, 0x00000000, ONE, 0, 0x000000),
    (ONE, 0x00000000, 0x00000001, 0, 0x000000),
    (ONE, 0x00000000, 0x80000001, 0, 0x800000),
    (0x03800000, 0x00000000, 0x3A800000, 0, 0x000000),
    (0x03800000, 0x00000000, 0x3A800000, 1, 0x000000),
    (0x03800000, 0x00000000, 0xBA800000, 0, 0x800000),
    (ONE, 0x37800000, 0x00800001, 1, 0x008000),
    (ONE, 0x37800000, 0x00800001, 0, 0x000000),

    (0x7F7FFFFF, 0xFF7FFFFF, ONE, 0, 0x7F7FFF),
    (0x7F7FFFFF, 0xFF7FFFFF, ONE, 1, 0x7F8000),
    (0xFF7FFFFF, 0x7F7FFFFF, ONE, 0, 0xFF8000),
    (0xFF7FFFFF, 0x7F7FFFFF, ONE, 1, 0xFF7FFF),
    (0x7F7FFFFF, 0x00000000, ONE, 0, 0x7F7FFF),
    (0x7F7FFFFF, 0x00000000, ONE, 1, 0x7F8000),
    (0x71800000, 0x00000000, 0x71800000, 0, 0x7F7FFF),
    (0x71800000, 0x00000000, 0x71800000, 1, 0x7F8000),
    (0x71800000, 0x00000000, 0xF1800000, 0, 0xFF7FFF),
    (0x71800000, 0x00000000, 0xF1800000, 1, 0xFF8000),

    (ONE, 0x00000000, QNAN, 0, 0xFF8000),
    (ONE, 0x00000000, QNAN, 1, 0x7F8000),
    (ONE, 0x00000000, 0xFFC00000, 0, 0x7F8000),
    (0x7F800001, 0x00000000, ONE, 0, 0xFF8000),
    (ONE, 0xFFC00000, ONE, 1, 0x7F8000),
    (POS_INF, POS_INF, ONE, 1, 0x7F8000),
    (NEG_INF, NEG_INF, ONE, 0, 0xFF8000),
    (POS_INF, POS_INF, MINUS_ONE, 0, 0x7F8000),
    (ONE, ONE, POS_INF, 0, 0xFF8000),
    (ONE, ONE, POS_INF, 1, 0x7F8000),
    (ONE, ONE, NEG_INF, 0, 0x7F8000),
    (ONE, ONE, NEG_INF, 1, 0xFF8000),
    (0x00800001, 0x00800000, POS_INF, 0, 0xFF8000),
    (POS_INF, 0x00000000, 0x00000000, 0, 0xFF8000),
    (POS_INF, 0x00000000, 0x80000000, 0, 0x7F8000),
    (ONE, NEG_INF, 0x00000001, 1, 0x7F8000),
    (0x7F7FFFFF, 0xFF7FFFFF, 0x00000000, 1, 0x7F8000),
    (0x7F7FFFFF, 0xFF7FFFFF, 0x00000000, 0, 0x000000),

    (POS_INF, NEG_INF, ONE, 0, 0x7F8000),
    (ONE, POS_INF, ONE, 0, 0xFF8000),
    (ONE, 0x00000000, POS_INF, 0, 0x7F8000),
    (ONE, TWO, POS_INF, 1, 0xFF8000),

    (0x80000000, 0x00000000, MINUS_ONE, 0, 0x800000),
    (0x80000000, 0x00000000, ONE, 0, 0x000000),
    (ONE, ONE, 0xC0000000, 1, 0x800000),
    (0x80000000, 0x80000000, ONE, 1, 0x000000),
    (ONE, 0x00000000, 0x80000000, 1, 0x800000),
    (0x00000000, ONE, 0x00000000, 0, 0x800000),
    (0x00000000, ONE, 0x80000000, 0, 0x000000),
]

SPECIAL_CASES = [
    (ONE, 0x00000000, QNAN, 0, model.SPECIAL_NAN),
    (POS_INF, POS_INF, ONE, 1, model.SPECIAL_INF_MINUS_INF),
    (ONE, ONE, POS_INF, 0, model.SPECIAL_ZERO_TIMES_INF),
    (0x00800001, 0x00800000, NEG_INF, 1, model.SPECIAL_ZERO_TIMES_INF),
    (NEG_INF, ONE, 0x80000000, 1, model.SPECIAL_INF_TIMES_ZERO),
    (0x7F7FFFFF, 0xFF7FFFFF, 0x00000000, 1, model.SPECIAL_INF_TIMES_ZERO),
    (POS_INF, NEG_INF, ONE, 0, None),
    (ONE, 0x00000000, POS_INF, 0, None),
]


class SlabTest(unittest.TestCase):

    def test_slab_vectors(self):
        for bound, origin, invdir, is_high, expected in SLAB_CASES:
            with self.subTest(bound=hex(bound), origin=hex(origin), invdir=hex(invdir), is_high=is_high):
                self.assertEqual(model.slab(bound, origin, invdir, is_high), expected)

    def test_lanes_are_outward(self):
        rng = random.Random(6)
        for _ in range(2000):
            bound, origin, invdir = (rng.getrandbits(1) << 31 | rng.randint(100, 150) << 23 | rng.getrandbits(23)
                                     for _ in range(3))
            exact = (model.fp32_value(bound) - model.fp32_value(origin)) * model.fp32_value(invdir)
            for is_high in (0, 1):
                result = model.f24_value(model.slab(bound, origin, invdir, is_high))
                if model.is_entry_lane(is_high, invdir):
                    self.assertLessEqual(result, exact)
                else:
                    self.assertGreaterEqual(result, exact)

    def test_special_case_names(self):
        for bound, origin, invdir, is_high, expected in SPECIAL_CASES:
            with self.subTest(bound=hex(bound), origin=hex(origin), invdir=hex(invdir)):
                self.assertEqual(model.slab_case(bound, origin, invdir, is_high)[1], expected)


# ============================================================================
# Box test
# ============================================================================

PARALLEL_Z = (POS_INF, POS_INF, ONE)

BOX_CASES = [
    (UNIT_BOX, (HALF, HALF, MINUS_ONE), PARALLEL_Z, 0, POS_INF, True, 0x7F8000),
    (UNIT_BOX, (TWO, HALF, MINUS_ONE), PARALLEL_Z, 0, POS_INF, False, 0x7F8000),
    (UNIT_BOX, (ONE, HALF, MINUS_ONE), PARALLEL_Z, 0, POS_INF, True, 0x7F8000),
    (UNIT_BOX, (0, HALF, MINUS_ONE), PARALLEL_Z, 0, POS_INF, True, 0x7F8000),
    (UNIT_BOX, (0x3F800001, HALF, MINUS_ONE), PARALLEL_Z, 0, POS_INF, False, 0x7F8000),
    ((0, ONE, 0, ONE, ONE, ONE), (HALF, HALF, MINUS_ONE), PARALLEL_Z, 0, POS_INF, True, 0x7F8000),
    (UNIT_BOX, (HALF, HALF, MINUS_ONE), PARALLEL_Z, 0, ONE, True, 0x3F8000),
    (UNIT_BOX, (HALF, HALF, MINUS_ONE), PARALLEL_Z, 0, 0x3F7FFFFF, True, 0x3F8000),
    (UNIT_BOX, (HALF, HALF, MINUS_ONE), PARALLEL_Z, 0, 0x3F7FFF00, False, 0x3F7FFF),
    (UNIT_BOX, (HALF, HALF, MINUS_ONE), PARALLEL_Z, 0x40200000, POS_INF, False, 0x7F8000),
    (UNIT_BOX, (HALF, HALF, MINUS_ONE), PARALLEL_Z, 0, 0x3EAAAAAB, False, 0x3EAAAB),
    ((MINUS_ONE, ONE) * 3, (0, 0, 0), (ONE, ONE, ONE), 0x00000000, 0x80000000, True, 0x800000),
    ((MINUS_ONE, ONE) * 3, (0, 0, 0), (ONE, ONE, ONE), 0x80000000, 0x00000000, True, 0x000000),
    (UNIT_BOX, (0, HALF, HALF), (MINUS_ONE, POS_INF, POS_INF), 0x00000000, POS_INF, True, 0x7F8000),
    ((0xC0400000, 0xC0000000, MINUS_ONE, ONE, MINUS_ONE, ONE), (0, 0, 0), (ONE, POS_INF, POS_INF), QNAN, POS_INF, True, 0x7F8000),
    ((0xC0400000, 0xC0000000, MINUS_ONE, ONE, MINUS_ONE, ONE), (0, 0, 0), (ONE, POS_INF, POS_INF), 0, POS_INF, False, 0x7F8000),
    ((0x40000000, 0x40400000, MINUS_ONE, ONE, MINUS_ONE, ONE), (0, 0, 0), (ONE, POS_INF, POS_INF), 0, QNAN, True, 0x7F8000),
    ((0x40000000, 0x40400000, MINUS_ONE, ONE, MINUS_ONE, ONE), (0, 0, 0), (ONE, POS_INF, POS_INF), 0, ONE, False, 0x3F8000),
    (UNIT_BOX, (HALF, HALF, HALF), (QNAN, QNAN, QNAN), 0x40000000, 0x3F800000, False, 0x3F8000),
    (UNIT_BOX, (HALF, HALF, HALF), (QNAN, QNAN, QNAN), 0x3F800000, 0x3F800000, True, 0x3F8000),
]


class BoxTest(unittest.TestCase):

    def test_box_vectors(self):
        for bounds, origin, invdir, tmin, tmax, hit, tmax24 in BOX_CASES:
            ray = Ray(origin, invdir, tmin, 0)
            with self.subTest(bounds=bounds, origin=origin, invdir=invdir, tmin=hex(tmin), tmax=hex(tmax)):
                self.assertEqual(model.box_test(bounds, ray, tmax), (hit, tmax24))


# ============================================================================
# Traversal
# ============================================================================

MIN_CASES = [
    (POS_INF, 0x3FC00000, 0x3FC00000),
    (0x3FC00000, QNAN, 0x3FC00000),
    (0x3FC00000, 0xFFC00000, 0x3FC00000),
    (0x00000000, 0x80000000, 0x00000000),
    (0x80000000, 0x00000000, 0x80000000),
    (ONE, ONE, ONE),
    (ONE, TWO, ONE),
    (ONE, NEG_INF, NEG_INF),
    (MINUS_ONE, 0xC0000000, 0xC0000000),
    (0x00000000, 0x80000001, 0x80000001),
    (0x00000001, 0x00000000, 0x00000000),
]

TREE = [
    Node(UNIT_BOX, 0, 0, 0, 0),
    Node(UNIT_BOX, 2, 1, 2, 0),
    Node(UNIT_BOX, 0, 1, 3, 1),
]

TREE_RAY = Ray((HALF, HALF, MINUS_ONE), PARALLEL_Z, 0, 5)

TRAVERSAL_CASES = [
    ([Answer(0x3FC00000, 1, 0), Answer(0x3FA00000, 1, 1)], 5,
     [(1, 0x7F80000000000205), (1, 0x3FC0000000010305), (2, 5), (3, 3)]),
    ([Answer(0x3FC00000, 1, 0), Answer(0x3FA00000, 1, 0)], 5,
     [(1, 0x7F80000000000205), (1, 0x3FC0000000010305), (2, 5), (3, 3)]),
    ([Answer(0x3F400000, 1, 0), Answer(0x3FA00000, 1, 0)], 5,
     [(1, 0x7F80000000000205), (2, 5), (3, 3)]),
    ([Answer(0x3F400000, 0, 0), Answer(0x3FA00000, 1, 0)], 5,
     [(1, 0x7F80000000000205), (1, 0x7F80000000010305), (2, 5), (3, 3)]),
    ([Answer(QNAN, 1, 0), Answer(0x3FA00000, 1, 0)], 5,
     [(1, 0x7F80000000000205), (1, 0x7F80000000010305), (2, 5), (3, 3)]),
    ([Answer(0x3FC00000, 1, 1), Answer(0x3FA00000, 1, 0)], 5,
     [(1, 0x7F80000000000205), (2, 5), (3, 2)]),
    ([Answer(0x3FC00000, 1, 0), Answer(0x3FA00000, 1, 1)], 133,
     [(1, 0x7F80000000000205), (1, 0x3FC0000000010305), (2, 133), (3, 3)]),
]


class TraversalTest(unittest.TestCase):

    def test_min_rule(self):
        for tmax, t, expected in MIN_CASES:
            with self.subTest(tmax=hex(tmax), t=hex(t)):
                self.assertEqual(model.tmax_min(tmax, t), expected)

    def test_three_node_tree(self):
        for answers, tag, expected in TRAVERSAL_CASES:
            ray = TREE_RAY._replace(tag=tag)
            with self.subTest(answers=answers, tag=tag):
                self.assertEqual(model.traverse(TREE, ray, answers), expected)

    def test_pass_rows(self):
        trace = []
        answers = [Answer(0x3FC00000, 1, 0), Answer(0x3FA00000, 1, 1)]
        model.traverse(TREE, TREE_RAY, answers, trace=trace)
        self.assertEqual(trace, [(5, 0, POS_INF), (3, 1, POS_INF), (3, 2, 0x3FC00000), (1, 0, 0x3FA00000)])

    def test_root_miss(self):
        ray = TREE_RAY._replace(origin=(TWO, HALF, MINUS_ONE))
        trace = []
        self.assertEqual(model.traverse(TREE, ray, [], trace=trace), [(2, 5), (3, 1)])
        self.assertEqual(trace, [(4, 0, POS_INF)])

    def test_word_round_trip(self):
        node = Node((1, 2, 3, 4, 5, 6), 0xABCDEF, 1, 0x5A, 0x123456)
        word = model.pack_node(node)
        self.assertEqual(word >> 192, 0x123456 << 33 | 0x5A << 25 | 1 << 24 | 0xABCDEF)
        self.assertEqual(model.unpack_node(word), node)
        ray = Ray((1, 2, 3), (4, 5, 6), 7, 0xDEADBEEF)
        self.assertEqual(model.unpack_ray(model.pack_ray(ray)), ray)
        self.assertEqual(model.pack_answer(Answer(0x3F800000, 1, 1)), 0x33F800000)


# ============================================================================
# Suite sensitivity
# ============================================================================

class MutationTest(unittest.TestCase):

    def test_wrong_rounding_is_caught(self):
        correct = model.round24

        def flipped(value, up, zero_sign=0):
            return correct(value, not up, zero_sign)

        with mock.patch.object(model, "round24", flipped):
            self.assertNotEqual(model.slab(ONE, 0x00000000, 0x3EAAAAAB, 0), 0x3EAAAA)
            loader = unittest.TestLoader()
            for case in (SlabTest, BoxTest):
                result = unittest.TestResult()
                loader.loadTestsFromTestCase(case).run(result)
                self.assertGreater(len(result.failures), 0, case.__name__)
        self.assertEqual(model.slab(ONE, 0x00000000, 0x3EAAAAAB, 0), 0x3EAAAA)


if __name__ == "__main__":
    unittest.main()
