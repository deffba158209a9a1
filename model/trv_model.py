# ============================================================================
# trv_model.py : bit-exact model of the box test and traversal
# ============================================================================
"""Reference model of the trv_tile box test and stackless traversal.

Every lane operation is evaluated on exact rationals and rounded once into
the 24-bit lane format, so the results define the RTL bit for bit.
"""

from collections import namedtuple
from fractions import Fraction
from functools import lru_cache

NUM_SLOTS = 64
INDEX_MASK = 0xFFFFFF


# ============================================================================
# FP32 words
# ============================================================================

FP32_POS_ZERO = 0x00000000
FP32_NEG_ZERO = 0x80000000
FP32_POS_INF = 0x7F800000
FP32_NEG_INF = 0xFF800000
FP32_QNAN = 0x7FC00000


def fp32_sign(bits):
    return (bits >> 31) & 1


def fp32_exponent(bits):
    return (bits >> 23) & 0xFF


def fp32_is_nan(bits):
    return fp32_exponent(bits) == 0xFF and bits & 0x7FFFFF != 0


def fp32_is_inf(bits):
    return bits & 0x7FFFFFFF == 0x7F800000


def fp32_is_zero(bits):
    return fp32_exponent(bits) == 0


@lru_cache(maxsize=1 << 16)
def fp32_value(bits):
    exponent = fp32_exponent(bits)
    if exponent == 0xFF:
        raise ValueError("FP32 word 0x%08x has no finite value" % bits)
    if exponent == 0:
        return Fraction(0)
    significand = (bits & 0x7FFFFF) | 0x800000
    shift = exponent - 150
    if shift >= 0:
        value = Fraction(significand << shift)
    else:
        value = Fraction(significand, 1 << -shift)
    return -value if fp32_sign(bits) else value


def fp32_order(bits):
    # IEEE order without the input flush
    magnitude = bits & 0x7FFFFFFF
    return -magnitude if fp32_sign(bits) else magnitude


# ============================================================================
# 24-bit lane format
# ============================================================================

F24_FRACTION_BITS = 15
F24_BIAS = 127
F24_POS_ZERO = 0x000000
F24_NEG_ZERO = 0x800000
F24_POS_INF = 0x7F8000
F24_NEG_INF = 0xFF8000
F24_POS_MAX = 0x7F7FFF
F24_NEG_MAX = 0xFF7FFF


def f24_sign(bits):
    return (bits >> 23) & 1


def f24_exponent(bits):
    return (bits >> F24_FRACTION_BITS) & 0xFF


def f24_is_zero(bits):
    return f24_exponent(bits) == 0


def f24_is_inf(bits):
    return bits & 0x7FFFFF == F24_POS_INF


def f24_zero(sign):
    return F24_NEG_ZERO if sign else F24_POS_ZERO


def f24_inf(sign):
    return F24_NEG_INF if sign else F24_POS_INF


def f24_value(bits):
    exponent = f24_exponent(bits)
    if exponent == 0xFF:
        raise ValueError("24-bit word 0x%06x has no finite value" % bits)
    if exponent == 0:
        return Fraction(0)
    significand = (bits & 0x7FFF) | 0x8000
    shift = exponent - F24_BIAS - F24_FRACTION_BITS
    if shift >= 0:
        value = Fraction(significand << shift)
    else:
        value = Fraction(significand, 1 << -shift)
    return -value if f24_sign(bits) else value


def f24_order(bits):
    magnitude = 0 if f24_is_zero(bits) else bits & 0x7FFFFF
    return -magnitude if f24_sign(bits) else magnitude


def round24(value, up, zero_sign=0):
    # Rounding is done with an unbounded exponent and the flush is applied
    # afterwards, so a value just below 2**-126 can round up to 0x008000.
    if value == 0:
        return f24_zero(zero_sign)
    sign = 1 if value < 0 else 0
    magnitude = -value if sign else value
    numerator, denominator = magnitude.numerator, magnitude.denominator

    # exponent with 2**exponent <= magnitude < 2**(exponent + 1)
    exponent = numerator.bit_length() - denominator.bit_length()
    if numerator << max(0, -exponent) < denominator << max(0, exponent):
        exponent -= 1

    # 16-bit significand and sticky remainder
    shift = F24_FRACTION_BITS - exponent
    if shift >= 0:
        significand, remainder = divmod(numerator << shift, denominator)
    else:
        significand, remainder = divmod(numerator, denominator << -shift)
    away = up != bool(sign)
    if remainder and away:
        significand += 1
    if significand >> (F24_FRACTION_BITS + 1):
        significand >>= 1
        exponent += 1

    # overflow and flush
    biased = exponent + F24_BIAS
    if biased > 254:
        if away:
            return f24_inf(sign)
        return F24_NEG_MAX if sign else F24_POS_MAX
    if biased < 1:
        return f24_zero(sign)
    return sign << 23 | biased << F24_FRACTION_BITS | (significand & 0x7FFF)


def fp32_to_f24(bits, up):
    if fp32_is_nan(bits):
        raise ValueError("NaN has no 24-bit value")
    if fp32_is_inf(bits):
        return f24_inf(fp32_sign(bits))
    if fp32_is_zero(bits):
        return f24_zero(fp32_sign(bits))
    return round24(fp32_value(bits), up)


def tmin_to_f24(bits):
    return F24_NEG_INF if fp32_is_nan(bits) else fp32_to_f24(bits, up=False)


def tmax_to_f24(bits):
    return F24_POS_INF if fp32_is_nan(bits) else fp32_to_f24(bits, up=True)


# ============================================================================
# Slab lane
# ============================================================================

SPECIAL_NAN = "nan"
SPECIAL_INF_MINUS_INF = "inf_minus_inf"
SPECIAL_ZERO_TIMES_INF = "zero_times_inf"
SPECIAL_INF_TIMES_ZERO = "inf_times_zero"
SPECIAL_CASES = (SPECIAL_NAN, SPECIAL_INF_MINUS_INF,
                 SPECIAL_ZERO_TIMES_INF, SPECIAL_INF_TIMES_ZERO)


def is_entry_lane(is_high, invdir):
    return bool(is_high) == bool(fp32_sign(invdir))


def slab_difference(bound, origin, is_high):
    # None marks inf - inf
    bound_inf, origin_inf = fp32_is_inf(bound), fp32_is_inf(origin)
    if bound_inf and origin_inf:
        if fp32_sign(bound) == fp32_sign(origin):
            return None
        return f24_inf(fp32_sign(bound))
    if bound_inf:
        return f24_inf(fp32_sign(bound))
    if origin_inf:
        return f24_inf(1 - fp32_sign(origin))

    exact = fp32_value(bound) - fp32_value(origin)
    if exact == 0:
        return F24_POS_ZERO
    return round24(exact, up=bool(is_high))


def slab_case(bound, origin, invdir, is_high):
    entry = is_entry_lane(is_high, invdir)
    outward = F24_NEG_INF if entry else F24_POS_INF

    if fp32_is_nan(bound) or fp32_is_nan(origin) or fp32_is_nan(invdir):
        return outward, SPECIAL_NAN

    difference = slab_difference(bound, origin, is_high)
    if difference is None:
        return outward, SPECIAL_INF_MINUS_INF

    # product of the rounded difference and the full FP32 invdir
    sign = f24_sign(difference) ^ fp32_sign(invdir)
    difference_inf, difference_zero = f24_is_inf(difference), f24_is_zero(difference)
    invdir_inf, invdir_zero = fp32_is_inf(invdir), fp32_is_zero(invdir)
    if difference_zero and invdir_inf:
        return outward, SPECIAL_ZERO_TIMES_INF
    if difference_inf and invdir_zero:
        return outward, SPECIAL_INF_TIMES_ZERO
    if difference_inf or invdir_inf:
        return f24_inf(sign), None
    if difference_zero or invdir_zero:
        return f24_zero(sign), None
    exact = f24_value(difference) * fp32_value(invdir)
    return round24(exact, up=not entry), None


def slab(bound, origin, invdir, is_high):
    return slab_case(bound, origin, invdir, is_high)[0]


# ============================================================================
# Box test
# ============================================================================

Ray = namedtuple("Ray", "origin invdir tmin tag")
Node = namedtuple("Node", "bounds skip leaf count offset")
Answer = namedtuple("Answer", "t hit term")


def box_lanes(bounds, ray):
    results = []
    for lane in range(6):
        axis = lane // 2
        results.append(slab(bounds[lane], ray.origin[axis], ray.invdir[axis], lane & 1))
    return results


def box_test(bounds, ray, tmax):
    tmax24 = tmax_to_f24(tmax)
    entry_time = f24_order(tmin_to_f24(ray.tmin))
    exit_time = f24_order(tmax24)
    lanes = box_lanes(bounds, ray)
    for axis in range(3):
        entry_lane, exit_lane = lanes[2 * axis], lanes[2 * axis + 1]
        if fp32_sign(ray.invdir[axis]):
            entry_lane, exit_lane = exit_lane, entry_lane
        entry_time = max(entry_time, f24_order(entry_lane))
        exit_time = min(exit_time, f24_order(exit_lane))
    return entry_time <= exit_time, tmax24


# ============================================================================
# Words
# ============================================================================

def pack_node(node):
    word = 0
    for lane, bound in enumerate(node.bounds):
        word |= bound << (32 * lane)
    word |= (node.skip & INDEX_MASK) << 192
    word |= (node.leaf & 1) << 216
    word |= (node.count & 0xFF) << 217
    word |= (node.offset & INDEX_MASK) << 225
    return word


def unpack_node(word):
    bounds = tuple((word >> (32 * lane)) & 0xFFFFFFFF for lane in range(6))
    return Node(bounds, (word >> 192) & INDEX_MASK, (word >> 216) & 1,
                (word >> 217) & 0xFF, (word >> 225) & INDEX_MASK)


def pack_ray(ray):
    fields = list(ray.origin) + list(ray.invdir) + [ray.tmin, ray.tag]
    word = 0
    for position, field in enumerate(fields):
        word |= (field & 0xFFFFFFFF) << (32 * position)
    return word


def unpack_ray(word):
    fields = [(word >> (32 * position)) & 0xFFFFFFFF for position in range(8)]
    return Ray(tuple(fields[0:3]), tuple(fields[3:6]), fields[6], fields[7])


def pack_answer(answer):
    return answer.t | (answer.hit & 1) << 32 | (answer.term & 1) << 33


def leaf_word(slot, node, tmax24):
    return slot & 0xFF | node.count << 8 | node.offset << 16 | tmax24 << 40


# ============================================================================
# Traversal
# ============================================================================

EVENT_LEAF = 1
EVENT_DONE = 2
EVENT_VISITS = 3


def tmax_min(tmax, t):
    if fp32_is_nan(t):
        return tmax
    return t if fp32_order(t) < fp32_order(tmax) else tmax


def traverse(nodes, ray, answers, num_slots=NUM_SLOTS, trace=None):
    # A trace list gets (row, node, tmax) for every pass. Row 2 never
    # appears because replays do not change the outcome.
    slot = ray.tag % num_slots
    node, tmax = 0, FP32_POS_INF
    new_ray, answer = True, None
    events, visits = [], 0

    while True:
        # hit reissue
        term = False
        if answer is not None:
            if answer.hit:
                tmax = tmax_min(tmax, answer.t)
            term = bool(answer.term)
            answer = None

        # row 1
        if not new_ray and (node == 0 or term):
            if trace is not None:
                trace.append((1, node, tmax))
            break
        new_ray = False

        # visit
        current = nodes[node]
        hit, tmax24 = box_test(current.bounds, ray, tmax)
        visits += 1

        # row 3
        if current.leaf and hit:
            if trace is not None:
                trace.append((3, node, tmax))
            events.append((EVENT_LEAF, leaf_word(slot, current, tmax24)))
            answer = answers[current.offset]
            node = current.skip
            continue

        # rows 4 and 5
        next_node = (node + 1) & INDEX_MASK if hit and not current.leaf else current.skip
        if trace is not None:
            trace.append((4 if next_node == 0 else 5, node, tmax))
        if next_node == 0:
            break
        node = next_node

    events.append((EVENT_DONE, ray.tag))
    events.append((EVENT_VISITS, visits))
    return events
