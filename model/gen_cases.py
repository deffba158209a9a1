#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : writes tests/cases from the reference model
# ============================================================================

import argparse
import math
import random
import struct
import sys
from fractions import Fraction
from pathlib import Path

import trv_model as model
from trv_model import Answer, Node, Ray

REPO = Path(__file__).resolve().parent.parent

FP32_MAX = 0x7F7FFFFF
FP32_NEG_MAX = 0xFF7FFFFF
FP32_NEG_QNAN = 0xFFC00000
FP32_SNAN = 0x7F800001

SPECIAL_POOL = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF,
    0x00800000, 0x80800001, 0x3F800000, 0xBF800000,
    0x3EAAAAAB, FP32_MAX, FP32_NEG_MAX, model.FP32_POS_INF,
    model.FP32_NEG_INF, model.FP32_QNAN, FP32_NEG_QNAN, FP32_SNAN,
]


# ============================================================================
# FP32 helpers
# ============================================================================

def f32(value):
    """FP32 word nearest to a Python float, overflow to infinity."""
    try:
        return struct.unpack(">I", struct.pack(">f", value))[0]
    except OverflowError:
        return model.FP32_NEG_INF if value < 0 else model.FP32_POS_INF


def f32_float(bits):
    return struct.unpack(">f", struct.pack(">I", bits))[0]


def snap(value):
    return f32_float(f32(value))


def inverse(component):
    if component == 0.0:
        return model.FP32_NEG_INF if math.copysign(1.0, component) < 0 else model.FP32_POS_INF
    return f32(1.0 / component)


class Word(int):
    """An FP32 word given as bits rather than as a number."""


def ulp_step(bits, steps):
    """Move an FP32 word by whole ulps along the number line."""
    order = model.fp32_order(bits) + steps
    if order < 0:
        return 0x80000000 | -order
    return order


def from_f24(bits):
    return ((bits >> 23) << 31) | ((bits & 0x7FFFFF) << 8)


# ============================================================================
# Trees
# ============================================================================

def layout(entries, ends):
    count = len(entries)
    nodes = []
    for index, (low, high, leaf, prims, offset) in enumerate(entries):
        bounds = (f32(low[0]), f32(high[0]), f32(low[1]), f32(high[1]), f32(low[2]), f32(high[2]))
        skip = ends[index] if ends[index] < count else 0
        nodes.append(Node(bounds, skip, leaf, prims, offset))
    return nodes


def build_bvh(boxes, leaf_size, rng):
    """Object-split BVH in depth-first order, leaf offset = first primitive."""
    entries, ends, ordered = [], [], []
    centers = [tuple((low[axis] + high[axis]) / 2 for axis in range(3)) for low, high in boxes]

    def visit(indices):
        position = len(entries)
        entries.append(None)
        ends.append(None)
        low = tuple(min(boxes[i][0][axis] for i in indices) for axis in range(3))
        high = tuple(max(boxes[i][1][axis] for i in indices) for axis in range(3))
        if len(indices) <= leaf_size:
            entries[position] = (low, high, 1, len(indices), len(ordered))
            ordered.extend(indices)
        else:
            spans = [max(centers[i][axis] for i in indices) - min(centers[i][axis] for i in indices)
                     for axis in range(3)]
            axis = spans.index(max(spans))
            indices = sorted(indices, key=lambda i: (centers[i][axis], i))
            half = min(max(round(len(indices) * rng.uniform(0.3, 0.7)), 1), len(indices) - 1)
            visit(indices[:half])
            visit(indices[half:])
            entries[position] = (low, high, 0, 0, 0)
        ends[position] = len(entries)

    visit(list(range(len(boxes))))
    return layout(entries, ends)


def make_scene(rng, objects, triangles, extent, radius_range, size):
    """Triangle boxes on the surfaces of random spheres."""
    boxes = []
    for _ in range(objects):
        center = [rng.uniform(-extent, extent) for _ in range(3)]
        radius = rng.uniform(*radius_range)
        for _ in range(triangles):
            direction = [rng.gauss(0.0, 1.0) for _ in range(3)]
            norm = math.sqrt(sum(c * c for c in direction)) or 1.0
            point = [center[axis] + radius * direction[axis] / norm for axis in range(3)]
            vertices = [[snap(point[axis] + rng.uniform(-size, size)) for axis in range(3)]
                        for _ in range(3)]
            low = tuple(min(v[axis] for v in vertices) for axis in range(3))
            high = tuple(max(v[axis] for v in vertices) for axis in range(3))
            boxes.append((low, high))
    return boxes


def make_rays(rng, count, distance, aim, tmin_mix=True):
    rays = []
    for tag in range(count):
        direction = [rng.gauss(0.0, 1.0) for _ in range(3)]
        norm = math.sqrt(sum(c * c for c in direction)) or 1.0
        origin = [distance * c / norm for c in direction]
        target = [rng.uniform(-aim, aim) for _ in range(3)]
        heading = [target[axis] - origin[axis] for axis in range(3)]
        length = math.sqrt(sum(c * c for c in heading))
        heading = [c / length for c in heading]
        if rng.random() < 0.05:
            heading[rng.randrange(3)] = 0.0
        tmin = 0.0
        if tmin_mix:
            draw = rng.random()
            if draw < 0.1:
                tmin = rng.uniform(0.0, distance)
            elif draw < 0.12:
                tmin = -rng.uniform(0.0, distance)
        rays.append(Ray(tuple(f32(c) for c in origin), tuple(inverse(c) for c in heading),
                        f32(tmin), tag))
    return rays


def make_answers(rng, count, near, far, hit_rate, term_rate):
    answers = []
    for _ in range(count):
        draw = rng.random()
        if draw < 0.01:
            t = model.FP32_QNAN
        elif draw < 0.02:
            t = f32(-rng.uniform(0.0, near))
        else:
            t = f32(rng.uniform(near, far))
        answers.append(Answer(t, int(rng.random() < hit_rate), int(rng.random() < term_rate)))
    return answers


# ============================================================================
# Directed case
# ============================================================================

def directed_case():
    inf, nan = float("inf"), float("nan")
    boxes = [
        ((0, 8), (-inf, inf), (0, 8)),
        ((0, 4), (0, 8), (0, 8)),
        ((0, 2), (0, 4), (0, 8)),
        ((2, 4), (0, 8), (0, 8)),
        ((2, 3), (0, 8), (0, 4)),
        ((3, 4), (0, 8), (4, 8)),
        ((4, 8), (-inf, inf), (0, 8)),
        ((4, 6), (-inf, inf), (0, 8)),
        ((6, 8), (0, 8), (0, 8)),
        ((6, 8), (0, 4), (nan, 8)),
        ((6, 8), (4, 8), (4, 4)),
    ]
    # skip, leaf, count, offset
    shape = [
        (0, 0, 0, 0), (6, 0, 0, 0), (3, 1, 1, 0), (6, 0, 0, 0), (5, 1, 2, 1), (6, 1, 1, 2),
        (0, 0, 0, 0), (8, 1, 1, 3), (0, 0, 0, 0), (10, 1, 3, 4), (0, 1, 1, 5),
    ]
    nodes = []
    for (x, y, z), (skip, leaf, count, offset) in zip(boxes, shape):
        bounds = tuple(f32(v) if not math.isnan(v) else model.FP32_QNAN for v in (*x, *y, *z))
        nodes.append(Node(bounds, skip, leaf, count, offset))

    answers = [
        Answer(f32(3.0), 1, 0),
        Answer(model.FP32_QNAN, 1, 0),
        Answer(f32(1.0), 0, 0),
        Answer(f32(10.0), 1, 1),
        Answer(f32(6.5), 1, 0),
        Answer(f32(7.0), 1, 0),
    ]

    # origin, inverse direction, tmin as floats or FP32 words
    big, tiny = 3.0e38, 2.0 ** -100
    sub_pos, sub_neg = Word(0x00000001), Word(0x80000001)
    neg_max, neg_qnan, snan = Word(FP32_NEG_MAX), Word(FP32_NEG_QNAN), Word(FP32_SNAN)
    rays = [
        ((-1, 1, 1), (1, inf, inf), 0),
        ((-1, -1, -1), (-1, -1, -1), 0),
        ((-1, 6, 6), (1, inf, inf), 0),
        ((7, 6, -1), (inf, inf, 1), 0),
        ((5, 2, 2), (nan, inf, inf), 0),
        ((nan, 2, -1), (inf, inf, 1), 0),
        ((-1, inf, 1), (1, inf, inf), 0),
        ((-1, inf, 1), (1, 0.0, inf), 0),
        ((1, 1, 1), (1, 0.0, -0.0), -0.0),
        ((4, 2, -1), (inf, inf, 1), 0),
        ((4, 2, 9), (-inf, inf, -1), 0),
        ((9, 1, 1), (1, inf, inf), nan),
        ((9, 1, 1), (1, inf, inf), 0),
        ((2.5, 1, 1), (1, inf, inf), -100),
        ((1, 1, 1), (1, sub_pos, sub_neg), 0),
        ((-1, 1, 1), (big, inf, inf), 0),
        ((9, 1, 1), (-big, inf, inf), 0),
        ((neg_max, 1, 1), (tiny, inf, inf), 0),
        ((1, 1, 1), (nan, neg_qnan, nan), 0),
        ((7, 7, 7), (-1, -1, -1), 0),
        ((0, 2, 2), (-1, inf, inf), 0),
        ((-0.0, 2, 2), (1, inf, inf), 0),
        ((-1, 1, 1), (1, inf, inf), 100),
        ((1, 1, snan), (1, inf, 1), 0),
        ((1, 1, 9), (1, inf, inf), 0),
        ((-inf, 1, 5), (1, inf, -inf), 0),
        ((6.5, 6, 6), (1, inf, inf), 0),
    ]

    def word(value):
        if isinstance(value, Word):
            return int(value)
        if math.isnan(value):
            return model.FP32_QNAN
        return f32(float(value))

    ray_words = []
    for tag, (origin, invdir, tmin) in enumerate(rays):
        ray_words.append(Ray(tuple(word(v) for v in origin), tuple(word(v) for v in invdir),
                             word(tmin), tag))
    return nodes, ray_words, answers


def check_directed(nodes, rays, answers):
    """Fail unless the directed case reaches every pass row and special case."""
    rows, specials, facts = set(), set(), set()
    for ray in rays:
        trace = []
        model.traverse(nodes, ray, answers, trace=trace)
        for step, (row, index, tmax) in enumerate(trace):
            rows.add(row)
            if row == 1:
                facts.add("retire on null skip" if index == 0 else "retire on term")
            if row == 3:
                answer = answers[nodes[index].offset]
                if nodes[index].skip == 0:
                    facts.add("leaf with null skip")
                if not answer.hit:
                    facts.add("hit flag 0")
                if model.fp32_is_nan(answer.t):
                    facts.add("t NaN")
            if row == 4:
                facts.add("root miss" if step == 0 else "retire on miss")
            if row in (3, 4, 5):
                for lane in range(6):
                    axis = lane // 2
                    special = model.slab_case(nodes[index].bounds[lane], ray.origin[axis],
                                              ray.invdir[axis], lane & 1)[1]
                    if special:
                        specials.add(special)
    missing = ({1, 3, 4, 5} - rows, set(model.SPECIAL_CASES) - specials,
               {"retire on null skip", "retire on term", "leaf with null skip", "hit flag 0",
                "t NaN", "root miss", "retire on miss"} - facts)
    if any(missing):
        sys.exit("directed case misses %s" % (missing,))


# ============================================================================
# Case files
# ============================================================================

def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines), newline="\n")


def write_case(out, name, nodes, rays, answers, base):
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)

    for node in nodes:
        if node.leaf and node.offset >= len(answers):
            sys.exit("%s: leaf offset %d has no answer" % (name, node.offset))

    expect, visits, leaves = [], 0, 0
    for index, ray in enumerate(rays):
        for kind, payload in model.traverse(nodes, ray, answers):
            expect.append("%x%08x%016x" % (kind, index, payload))
            if kind == model.EVENT_VISITS:
                visits += payload
            if kind == model.EVENT_LEAF:
                leaves += 1

    meta = [len(nodes), len(rays), base, len(expect), visits, len(answers)]
    write_lines(folder / "meta.hex", ["%08x" % value for value in meta])
    write_lines(folder / "nodes.hex", ["%064x" % model.pack_node(node) for node in nodes])
    write_lines(folder / "rays.hex", ["%064x" % model.pack_ray(ray) for ray in rays])
    write_lines(folder / "answers.hex", ["%012x" % model.pack_answer(answer) for answer in answers])
    write_lines(folder / "expect.hex", expect)
    write_lines(folder / "source.txt", ["Generated by model/gen_cases.py."])
    print("%-9s nodes %5d  rays %5d  lines %6d  visits %7d (%.1f per ray)  leaves %6d (%.1f visits per leaf)"
          % (name, len(nodes), len(rays), len(expect), visits, visits / len(rays), leaves,
             visits / max(leaves, 1)))


def tree_case(seed, objects, triangles, radius, size, leaf_size, node_range):
    rng = random.Random(seed)
    for _ in range(100):
        boxes = make_scene(rng, objects, triangles, 50.0, radius, size)
        nodes = build_bvh(boxes, leaf_size, rng)
        if node_range[0] <= len(nodes) <= node_range[1]:
            return rng, nodes, len(boxes)
    sys.exit("no tree of %s nodes for seed %d" % (node_range, seed))


# ============================================================================
# Unit vectors
# ============================================================================

def extreme_word(rng):
    exponent = rng.choice([0, 1, 2, 3, 124, 127, 130, 252, 253, 254, 255])
    fraction = rng.choice([0, 1, 0x7FFFFF, rng.getrandbits(23)])
    return rng.getrandbits(1) << 31 | exponent << 23 | fraction


def scene_word(rng, scale):
    return f32(rng.uniform(-scale, scale))


def invdir_word(rng):
    return inverse(rng.gauss(0.0, 1.0))


def slab_vectors():
    rng = random.Random(7001)
    vectors = []

    for bound in SPECIAL_POOL:
        for origin in SPECIAL_POOL:
            for invdir in SPECIAL_POOL:
                vectors.append((bound, origin, invdir, rng.getrandbits(1)))

    for _ in range(2500):
        scale = 10.0 ** rng.randint(-3, 4)
        vectors.append((scene_word(rng, scale), scene_word(rng, scale), invdir_word(rng),
                        rng.getrandbits(1)))

    for _ in range(2000):
        vectors.append((rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(1)))

    for _ in range(1500):
        pick = [extreme_word(rng) if rng.random() < 0.6 else scene_word(rng, 100.0) for _ in range(3)]
        vectors.append((*pick, rng.getrandbits(1)))

    # differences that land on or next to a 24-bit value
    for _ in range(3000):
        origin = scene_word(rng, 10.0 ** rng.randint(-2, 3))
        exponent = model.fp32_exponent(origin) + rng.randint(-10, 10)
        exponent = min(max(exponent, 1), 254)
        target = rng.getrandbits(1) << 23 | exponent << 15 | rng.getrandbits(15)
        exact = model.fp32_value(origin) + model.f24_value(target)
        bound = ulp_step(f32(float(exact)), rng.randint(-2, 2))
        invdir = rng.choice([0x3F800000, 0xBF800000, invdir_word(rng)])
        vectors.append((bound, origin, invdir, rng.getrandbits(1)))

    # products that land on or next to a 24-bit value
    for _ in range(3000):
        difference = rng.getrandbits(1) << 23 | rng.randint(100, 154) << 15 | rng.getrandbits(15)
        if rng.random() < 0.3:
            invdir = rng.getrandbits(1) << 31 | rng.randint(100, 154) << 23
        else:
            invdir = from_f24(rng.getrandbits(1) << 23 | rng.randint(100, 154) << 15 | rng.getrandbits(15))
        vectors.append((from_f24(difference), 0, ulp_step(invdir, rng.randint(-3, 3)),
                        rng.getrandbits(1)))

    # products next to the overflow and flush thresholds
    for _ in range(3000):
        difference = rng.getrandbits(1) << 23 | rng.randint(30, 225) << 15 | rng.getrandbits(15)
        if rng.random() < 0.5:
            threshold = Fraction(2 ** 128 - 2 ** 112)
        else:
            threshold = Fraction(1, 2 ** 126)
        quotient = threshold / abs(model.f24_value(difference))
        invdir = ulp_step(f32(float(quotient)), rng.randint(-3, 3))
        invdir |= rng.getrandbits(1) << 31
        vectors.append((from_f24(difference), 0, invdir, rng.getrandbits(1)))

    # differences next to the overflow threshold
    for _ in range(1000):
        bound = ulp_step(FP32_MAX, -rng.randint(0, 2 ** 18)) | rng.getrandbits(1) << 31
        origin = ulp_step(FP32_MAX, -rng.randint(0, 2 ** 18)) | (1 - (bound >> 31)) << 31
        vectors.append((bound, origin, rng.choice([0x3F800000, 0xBF800000, 0x00000000, 0x3F000000]),
                        rng.getrandbits(1)))

    # infinite and zero operands of the special cases
    for _ in range(300):
        infinity = rng.choice([model.FP32_POS_INF, model.FP32_NEG_INF])
        vectors.append((infinity, infinity, rng.choice(SPECIAL_POOL + [invdir_word(rng)]),
                        rng.getrandbits(1)))
    for _ in range(300):
        origin = rng.choice([scene_word(rng, 100.0), extreme_word(rng), 0, 0x80000000])
        bound = origin if rng.random() < 0.7 else origin ^ 0x80000000
        invdir = rng.choice([model.FP32_POS_INF, model.FP32_NEG_INF, invdir_word(rng)])
        vectors.append((bound, origin, invdir, rng.getrandbits(1)))

    # differences near the flush threshold
    for _ in range(300):
        origin = rng.getrandbits(1) << 31 | rng.randint(1, 3) << 23 | rng.getrandbits(23)
        bound = ulp_step(origin, rng.randint(-40, 40))
        invdir = rng.choice([model.FP32_POS_INF, model.FP32_NEG_INF, invdir_word(rng),
                             rng.getrandbits(1) << 31 | rng.randint(200, 254) << 23])
        vectors.append((bound, origin, invdir, rng.getrandbits(1)))

    lines = []
    for bound, origin, invdir, is_high in vectors:
        result = model.slab(bound, origin, invdir, is_high)
        lines.append("%08x%08x%08x%x%x%06x" % (bound, origin, invdir, is_high, 0, result))
    return lines


def box_vector(bounds, ray, tmax):
    hit, tmax24 = model.box_test(bounds, ray, tmax)
    word = 0
    for lane, bound in enumerate(bounds):
        word |= bound << (32 * lane)
    for axis in range(3):
        word |= ray.origin[axis] << (192 + 32 * axis)
        word |= ray.invdir[axis] << (288 + 32 * axis)
    word |= ray.tmin << 384 | tmax << 416 | tmax24 << 448 | int(hit) << 472
    return "%0120x" % word


def random_box(rng, scale):
    bounds = []
    for _ in range(3):
        low, high = sorted((rng.uniform(-scale, scale), rng.uniform(-scale, scale)))
        bounds += [f32(low), f32(high)]
    return bounds


def random_ray(rng, scale):
    origin = tuple(scene_word(rng, 2 * scale) for _ in range(3))
    heading = [rng.gauss(0.0, 1.0) for _ in range(3)]
    if rng.random() < 0.15:
        heading[rng.randrange(3)] = rng.choice([0.0, -0.0])
    return origin, tuple(inverse(c) for c in heading)


def box_vectors():
    rng = random.Random(7002)
    lines = []

    # scene-like boxes and rays
    for _ in range(2000):
        scale = 10.0 ** rng.randint(-2, 3)
        origin, invdir = random_ray(rng, scale)
        tmin = rng.choice([0, 0, 0x80000000, f32(rng.uniform(-scale, scale))])
        tmax = rng.choice([model.FP32_POS_INF, f32(rng.uniform(0, 4 * scale)), f32(rng.uniform(0, scale))])
        lines.append(box_vector(random_box(rng, scale), Ray(origin, invdir, tmin, 0), tmax))

    # grazing rays, entry equal or next to exit
    for _ in range(1500):
        scale = 10.0 ** rng.randint(-1, 2)
        origin, invdir = random_ray(rng, scale)
        t = rng.uniform(0.0, 3 * scale)
        point = [f32_float(origin[axis]) + t / f32_float(invdir[axis])
                 if not model.fp32_is_inf(invdir[axis]) else f32_float(origin[axis])
                 for axis in range(3)]
        bounds = random_box(rng, scale)
        for axis in range(3):
            side = rng.getrandbits(1)
            bounds[2 * axis + side] = ulp_step(f32(point[axis]), rng.randint(-2, 2))
            low, high = bounds[2 * axis], bounds[2 * axis + 1]
            if f32_float(low) > f32_float(high):
                bounds[2 * axis], bounds[2 * axis + 1] = high, low
        lines.append(box_vector(bounds, Ray(origin, invdir, 0, 0), model.FP32_POS_INF))

    # tmin and tmax next to the box entry and exit
    for _ in range(700):
        scale = 10.0 ** rng.randint(-1, 2)
        origin, invdir = random_ray(rng, scale)
        bounds = random_box(rng, scale)
        lanes = model.box_lanes(bounds, Ray(origin, invdir, 0, 0))
        pick = from_f24(rng.choice(lanes))
        if model.fp32_is_inf(pick):
            pick = f32(rng.uniform(0, scale))
        tmin = ulp_step(pick, rng.randint(-300, 300)) if rng.random() < 0.5 else 0
        tmax = ulp_step(pick, rng.randint(-300, 300))
        lines.append(box_vector(bounds, Ray(origin, invdir, tmin, 0), tmax))

    # special words in any field
    for _ in range(1500):
        scale = 10.0
        origin, invdir = random_ray(rng, scale)
        bounds = random_box(rng, scale)
        tmin, tmax = 0, model.FP32_POS_INF
        fields = list(bounds) + list(origin) + list(invdir) + [tmin, tmax]
        for position in range(len(fields)):
            if rng.random() < 0.2:
                fields[position] = rng.choice(SPECIAL_POOL)
        ray = Ray(tuple(fields[6:9]), tuple(fields[9:12]), fields[12], 0)
        lines.append(box_vector(fields[0:6], ray, fields[13]))

    return lines


def write_vectors(out, name, lines):
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    write_lines(folder / "vectors.hex", lines)
    write_lines(folder / "count.hex", ["%08x" % len(lines)])
    write_lines(folder / "source.txt", ["Generated by model/gen_cases.py."])
    print("%-9s vectors %6d" % (name, len(lines)))


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Write the test cases of the traversal tile.")
    parser.add_argument("--out", type=Path, default=REPO / "tests" / "cases")
    args = parser.parse_args()
    out = args.out

    nodes, rays, answers = directed_case()
    check_directed(nodes, rays, answers)
    write_case(out, "directed", nodes, rays, answers, 0x000000)

    rng, nodes, prims = tree_case(1001, 11, 30, (4.0, 16.0), 1.5, 4, (200, 250))
    rays = make_rays(rng, 300, 120.0, 40.0)
    answers = make_answers(rng, prims, 60.0, 200.0, 0.6, 0.03)
    write_case(out, "random", nodes, rays, answers, 0x123400)

    rng, nodes, prims = tree_case(1002, 45, 100, (4.0, 16.0), 1.0, 4, (2800, 3200))
    rays = make_rays(rng, 200, 120.0, 40.0)
    answers = make_answers(rng, prims, 60.0, 200.0, 0.6, 0.03)
    write_case(out, "thrash", nodes, rays, answers, 0x0F0000)

    rng, nodes, prims = tree_case(1003, 4, 300, (10.0, 25.0), 10.0, 16, (200, 256))
    rays = make_rays(rng, 2000, 120.0, 20.0, tmin_mix=False)
    answers = make_answers(rng, prims, 80.0, 150.0, 0.6, 0.0)
    write_case(out, "workload", nodes, rays, answers, 0x000100)

    write_vectors(out, "slab", slab_vectors())
    write_vectors(out, "box", box_vectors())


if __name__ == "__main__":
    main()
