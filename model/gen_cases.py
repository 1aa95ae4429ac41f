import argparse
import math
import pathlib
import random
import sys
import tempfile
import zlib
from fractions import Fraction

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import pcu_model as model
from pcu_model import MINUS_INF, ONE, PLUS_INF, fp32, make_header, value

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"

ZERO = 0x00000000
MINUS_ZERO = 0x80000000
QUIET_NAN = 0x7FC00000
SUBNORMAL = 0x00000003
MINUS_SUBNORMAL = 0x80012345

# Bits of one record line
POINTS_LOW = 512
INFO_LOW = 2560
SURVIVE_A = 2816
SURVIVE_B = 2817
REASONS_A = 2818
REASONS_B = 2821
COUNT_ERROR_PATCH = 2824
RECORD_DIGITS = 768

REVIEW_EYE = (0.0, -1.1920928244535389e-07, 0.0)
REVIEW_CONE = ((ONE, ZERO, ZERO), fp32(0.0009765619761310518), (fp32(0.00146484375), fp32(1.5), ZERO))
NEGATIVE_EYE = (1.0, -2.0 ** -30, 0.0)
NEGATIVE_CONE = ((ONE, ZERO, ZERO), 0xBF3504F3, (ZERO, ONE, ZERO))

# Clip transform: near 0.1, far 200, 60 degree vertical field at 4:3
NEAR = 0.1
FAR = 200.0
SCALE_X = 1.299038
SCALE_Y = 1.732051


# VECTORS

def add(a, b):
    return [x + y for x, y in zip(a, b)]


def scale(a, factor):
    return [x * factor for x in a]


def dot(a, b):
    return sum(x * y for x, y in zip(a, b))


def cross(a, b):
    return [a[1] * b[2] - a[2] * b[1], a[2] * b[0] - a[0] * b[2], a[0] * b[1] - a[1] * b[0]]


def normalize(a):
    return scale(a, 1.0 / math.sqrt(dot(a, a)))


def random_unit(rng):
    while True:
        vector = [rng.uniform(-1.0, 1.0) for _ in range(3)]
        length2 = dot(vector, vector)
        if 0.01 < length2 <= 1.0:
            return normalize(vector)


def bits3(vector):
    return tuple(fp32(x) for x in vector)


# SCENE

class Scene:
    def __init__(self, eye_a, target, eye_b=None, enables=0x7):
        self.eye = list(eye_a)
        self.eye_a = bits3(eye_a)
        self.eye_b = bits3(eye_b) if eye_b is not None else self.eye_a
        self.enables = enables
        self.forward = normalize(add(target, scale(self.eye, -1.0)))
        self.right = normalize(cross([0.0, 1.0, 0.0], self.forward))
        self.up = cross(self.forward, self.right)

    def world(self, view):
        x, y, z = view
        return add(self.eye, add(scale(self.right, x), add(scale(self.up, y), scale(self.forward, z))))

    def clip(self, point):
        relative = add(point, scale(self.eye, -1.0))
        x = dot(relative, self.right)
        y = dot(relative, self.up)
        z = dot(relative, self.forward)
        depth = z * FAR / (FAR - NEAR) - NEAR * FAR / (FAR - NEAR)
        return tuple(fp32(c) for c in (SCALE_X * x, SCALE_Y * y, depth, z))


def view_center(rng, visible, depth_range=(3.0, 60.0)):
    depth = rng.uniform(*depth_range)
    if visible:
        return [rng.uniform(-0.8, 0.8) * depth / SCALE_X, rng.uniform(-0.8, 0.8) * depth / SCALE_Y, depth]
    side = rng.choice(("right", "left", "top", "bottom", "behind", "far"))
    across = rng.uniform(1.4, 3.0)
    if side == "right":
        return [across * depth / SCALE_X, rng.uniform(-0.8, 0.8) * depth / SCALE_Y, depth]
    if side == "left":
        return [-across * depth / SCALE_X, rng.uniform(-0.8, 0.8) * depth / SCALE_Y, depth]
    if side == "top":
        return [rng.uniform(-0.8, 0.8) * depth / SCALE_X, across * depth / SCALE_Y, depth]
    if side == "bottom":
        return [rng.uniform(-0.8, 0.8) * depth / SCALE_X, -across * depth / SCALE_Y, depth]
    if side == "behind":
        return [rng.uniform(-20.0, 20.0), rng.uniform(-20.0, 20.0), -depth]
    return [rng.uniform(-0.5, 0.5) * depth, rng.uniform(-0.5, 0.5) * depth, FAR * rng.uniform(1.2, 2.0)]


def facing_normal(rng, center, eye, toward):
    """A unit normal within about 60 degrees of the direction to the eye, or of its opposite."""
    direction = normalize(add(eye, scale(center, -1.0)))
    if not toward:
        direction = scale(direction, -1.0)
    while True:
        normal = normalize(add(direction, scale(random_unit(rng), rng.uniform(0.0, 0.8))))
        if dot(normal, direction) > 0.5:
            return normal


# PATCH BUILDERS

GOOD_DISPLACEMENTS = (0.0, 0.001, 0.01, 0.05)
BAD_FACTORS = (ZERO, MINUS_ZERO, fp32(-1.0), fp32(-16.0), QUIET_NAN, 0xFFC00000, MINUS_INF, MINUS_SUBNORMAL)


def domain(rng, count):
    if count in (4, 9, 16):
        return 1
    if count in (3, 6, 10):
        return 0
    return rng.randrange(2)


def factors(rng, quad, zero):
    edges = [fp32(rng.uniform(1.0, 64.0)) for _ in range(4)]
    insides = [fp32(rng.uniform(1.0, 64.0)) for _ in range(2)]
    if not quad and rng.random() < 0.3:
        edges[3] = rng.choice(BAD_FACTORS)
        insides[1] = rng.choice(BAD_FACTORS)
    if zero:
        edges[rng.randrange(4 if quad else 3)] = rng.choice(BAD_FACTORS)
    return edges, insides


def world_patch(rng, scene, number, count, visible=True, zero=False, normal_mode="toward",
                depth_range=(3.0, 60.0)):
    center = scene.world(view_center(rng, visible, depth_range))
    if normal_mode == "random":
        normal = random_unit(rng)
    else:
        normal = facing_normal(rng, center, scene.eye, normal_mode == "toward")
    first = normalize(cross(normal, [0.0, 1.0, 0.0] if abs(normal[1]) < 0.9 else [1.0, 0.0, 0.0]))
    second = cross(normal, first)
    size = rng.uniform(0.2, 2.0)

    points = []
    for index in range(count):
        u = (index % 4) / 3.0 - 0.5 + rng.uniform(-0.05, 0.05)
        v = (index // 4) / 3.0 - 0.5 + rng.uniform(-0.05, 0.05)
        bump = rng.uniform(-0.15, 0.15)
        offset = add(scale(first, u * size), add(scale(second, v * size), scale(normal, bump * size)))
        points.append(scene.clip(add(center, offset)))

    if normal_mode == "away":
        cutoff = rng.uniform(-0.2, 0.6)
    else:
        cutoff = rng.uniform(-0.25, 0.9)
    quad = domain(rng, count)
    edges, insides = factors(rng, quad, zero)
    header = make_header(
        patch_id=number, count=count, quad=quad, edges=edges, insides=insides,
        axis=bits3(normal), cutoff=fp32(cutoff), apex=bits3(add(center, scale(normal, -0.5 * size))),
        displacement=fp32(rng.choice(GOOD_DISPLACEMENTS) * rng.random()), reserved=rng.getrandbits(23))
    return header, points


def raw_tests(header, points, eye):
    bound, _ = model.patch_bound(points)
    dprime, _ = model.effective_disp(model.field(header, model.DISPLACEMENT))
    return (model.frustum_cull(bound, dprime), model.cone_cull(header, eye), model.zero_cull(header))


def draw(rng, scene, number, count, want=(False, False, False), want_b_cone=None, **options):
    """Builds patches until the raw test results under eye A (and the cone under eye B) match."""
    frustum, cone, zero = want
    if want_b_cone is None or cone != want_b_cone:
        normal_mode = "away" if cone else "toward"
    else:
        normal_mode = "random"
    for _ in range(1000):
        header, points = world_patch(rng, scene, number, count, visible=not frustum, zero=zero,
                                     normal_mode=normal_mode, **options)
        if raw_tests(header, points, scene.eye_a) != tuple(want):
            continue
        if want_b_cone is not None and model.cone_cull(header, scene.eye_b) != want_b_cone:
            continue
        return header, points
    raise RuntimeError(f"no patch found for {want} {want_b_cone}")


MIXED = (((False, False, False), 50), ((True, False, False), 15), ((False, True, False), 15),
         ((False, False, True), 10), ((True, True, False), 4), ((False, True, True), 3),
         ((True, False, True), 2), ((True, True, True), 1))
MOSTLY_SURVIVING = (((False, False, False), 85), ((True, False, False), 6), ((False, True, False), 5),
                    ((False, False, True), 4))


def pick(rng, table):
    return rng.choices([item for item, _ in table], [weight for _, weight in table])[0]


# RUNS

def mixed_run(rng, scene, total, counts, table=MIXED):
    return [draw(rng, scene, number, rng.choice(counts), pick(rng, table)) + (False,)
            for number in range(total)]


def workload(rng, scene):
    patches = []
    for number in range(512):
        want = (number < 256 and number % 5 == 4, False, False)
        patches.append(draw(rng, scene, number, 16, want) + (False,))
    return patches


def eye_move(rng, scene):
    classes = (((False, True, False), False, 30), ((False, False, False), True, 30),
               ((False, False, False), False, 20), ((False, True, False), True, 10),
               ((True, False, False), False, 5), ((False, False, True), True, 5))
    patches = []
    for number in range(150):
        want, want_b_cone = pick(rng, [((w, b), weight) for w, b, weight in classes])
        patches.append(draw(rng, scene, number, rng.randint(3, 16), want, want_b_cone,
                            depth_range=(4.0, 35.0)) + (False,))
    return patches


def count_error(rng, scene):
    error_patches = (14, 27)
    patches = []
    for number in range(40):
        count = {14: 16, 27: 9}.get(number, rng.randint(3, 16))
        table = MIXED if number < 6 or number > 22 else (((False, False, False), 1),)
        header, points = draw(rng, scene, number, count, pick(rng, table))
        if number in error_patches:
            # The bound holds if the patch ends up to two points early.
            points[-2:] = [points[0], points[0]]
        patches.append((header, points, number in error_patches))
    return patches


def boundary_cutoff(header, eye, steps):
    axis = [value(model.field(header, low)) for low in model.AXIS]
    apex = [value(model.field(header, low)) for low in model.APEX]
    v = [a - value(e) for a, e in zip(apex, eye)]
    ratio = float(sum(x * n for x, n in zip(v, axis))) / math.sqrt(float(sum(x * x for x in v)))
    bits = fp32(ratio)
    signed = -(bits & 0x7FFFFFFF) if bits >> 31 else bits
    signed += steps
    return (0x80000000 | -signed) if signed < 0 else signed


def replace_field(header, low, bits):
    return header & ~(model.MASK32 << low) | (bits & model.MASK32) << low


def synthetic_header(count, quad=None, edges=None, displacement=ZERO, cone=None):
    """Header with good factors and a cone that faces both eyes of the counts run."""
    if quad is None:
        quad = 1 if count in (4, 9, 16) else 0
    if edges is None:
        edges = (fp32(8.0), fp32(12.5), fp32(3.0), fp32(20.0))
    axis, cutoff, apex = cone or ((ZERO, ZERO, fp32(-1.0)), fp32(0.5), (ZERO, ZERO, fp32(10.0)))
    return make_header(count=count, quad=quad, edges=edges, insides=(fp32(6.0), fp32(7.0)),
                       axis=axis, cutoff=cutoff, apex=apex, displacement=displacement, reserved=0x2AAAAA)


def clip_points(rng, count, plane=None, offset=0.0, w=None, exact=False):
    """Clip-space points, inside the frustum or all at one relative offset beyond one plane."""
    points = []
    patch_w = w if w is not None else rng.uniform(2.0, 40.0)
    for _ in range(count):
        point_w = patch_w if plane else patch_w * rng.uniform(0.98, 1.02)
        coordinates = [rng.uniform(-0.7, 0.7) * point_w, rng.uniform(-0.7, 0.7) * point_w,
                       rng.uniform(0.1, 0.9) * point_w, point_w]
        if plane == "right":
            coordinates[0] = point_w * (1.0 + offset)
        elif plane == "bottom":
            coordinates[1] = -point_w * (1.0 + offset)
        elif plane == "far":
            coordinates[2] = point_w * (1.0 + offset)
        elif plane == "near":
            coordinates[2] = -point_w * offset
        bits = tuple(fp32(c) for c in coordinates)
        if exact:
            bits = tuple(b & 0xFFFF0000 for b in bits)
        points.append(bits)
    return points


def counts_run(rng, scene):
    specials = []

    def add_special(count, header, points):
        assert len(points) == count == model.field(header, model.COUNT, 8)
        specials.append((header, points))

    # cone cases of the design review, the negative cutoff one follows near the end
    add_special(16, synthetic_header(16, cone=REVIEW_CONE), clip_points(rng, 16))
    add_special(5, synthetic_header(5, cone=REVIEW_CONE), clip_points(rng, 5))

    # near-boundary cones
    for steps in (-3, -2, -1, 0, 0, 1, 1, 2, 3, 5):
        count = rng.randint(3, 16)
        header, points = draw(rng, scene, 0, count, (False, True, False))
        header = replace_field(header, model.CUTOFF, boundary_cutoff(header, scene.eye_a, steps))
        add_special(count, header, points)

    # cone inputs that never cull
    header, points = draw(rng, scene, 0, 7, (False, True, False))
    add_special(7, replace_field(header, model.APEX[0], SUBNORMAL), points)
    add_special(7, replace_field(header, model.AXIS[1], QUIET_NAN), points)
    add_special(7, replace_field(header, model.CUTOFF, PLUS_INF), points)
    add_special(7, replace_field(header, model.CUTOFF, 0x00000100), points)
    add_special(7, replace_field(header, model.APEX[1], MINUS_INF), points)

    # a distant apex: the squares overflow only when they round up
    for cutoff in (fp32(-0.5), fp32(0.5)):
        cone = ((ONE, ZERO, ZERO), cutoff, (fp32(3e30), ZERO, ZERO))
        add_special(8, synthetic_header(8, cone=cone), clip_points(rng, 8))

    # coordinates beyond the largest BF16 normal
    top = 0x7F7FFFFF
    add_special(3, synthetic_header(3), [(top, ZERO, fp32(0.5), ONE)] * 3)
    add_special(4, synthetic_header(4), [(ONE, ZERO, fp32(0.5), top), (top | 0x80000000, ONE, ONE, top),
                                         (ZERO, ZERO, ZERO, ONE), (ONE, ONE, ONE, ONE)])
    add_special(3, synthetic_header(3, displacement=PLUS_INF), [(top, top, top, top)] * 3)

    # near-boundary frustum, with bound-exact coordinates
    planes = (("right", 0.0, True), ("right", 2.0 ** -7, True), ("right", 2.0 ** -7, False),
              ("bottom", 2.0 ** -6, False), ("bottom", 2.0 ** -9, False), ("far", 2.0 ** -7, True),
              ("far", 0.0, True), ("near", 2.0 ** -8, False), ("near", 0.0, True),
              ("right", 2.0 ** -5, False))
    for plane, offset, exact in planes:
        count = rng.randint(3, 16)
        points = clip_points(rng, count, plane, offset, w=rng.choice((1.0, 3.0, 17.5)), exact=exact)
        add_special(count, synthetic_header(count), points)
    points = clip_points(rng, 4, "right", 2.0 ** -6, w=8.0, exact=True)
    for displacement in (fp32(0.02), fp32(0.08)):
        add_special(4, synthetic_header(4, displacement=displacement), points)

    # displacement bound special values on an outside patch and a visible one
    outside = clip_points(rng, 9, "right", 0.25)
    visible = clip_points(rng, 10, "bottom", -0.001)
    for displacement in (MINUS_ZERO, MINUS_INF, fp32(-1e30), QUIET_NAN, 0xFF812345, SUBNORMAL,
                         MINUS_SUBNORMAL, PLUS_INF, ZERO, fp32(1e3)):
        add_special(9, synthetic_header(9, displacement=displacement), outside)
    for displacement in (fp32(-1e30), MINUS_INF, SUBNORMAL, QUIET_NAN):
        add_special(10, synthetic_header(10, displacement=displacement), visible)

    # non-finite coordinates survive whatever else culls
    for count, index, lane, special in ((3, 1, 0, QUIET_NAN), (6, 5, 3, 0xFFFFFFFF), (11, 0, 2, PLUS_INF),
                                        (14, 13, 3, MINUS_INF), (16, 7, 1, 0x7F800001), (8, 2, 3, QUIET_NAN)):
        points = clip_points(rng, count, "right", 0.5)
        point = list(points[index])
        point[lane] = special
        points[index] = tuple(point)
        edges = (ZERO, fp32(2.0), fp32(2.0), fp32(2.0)) if count % 2 else None
        add_special(count, synthetic_header(count, edges=edges), points)

    # subnormal coordinates
    tiny = [(SUBNORMAL, MINUS_SUBNORMAL, SUBNORMAL, ONE), (MINUS_SUBNORMAL, SUBNORMAL, 0x00000001, ONE),
            (ZERO, MINUS_ZERO, 0x007FFFFF, fp32(0.5))]
    add_special(3, synthetic_header(3), tiny)
    add_special(4, synthetic_header(4), [(ZERO, ZERO, MINUS_SUBNORMAL, ONE)] * 4)
    add_special(4, synthetic_header(4), [(ZERO, ZERO, fp32(-2.0 ** -126), ONE)] * 4)
    add_special(4, synthetic_header(4, displacement=SUBNORMAL), [(ZERO, ZERO, fp32(-2.0 ** -126), ONE)] * 4)
    add_special(5, synthetic_header(5), [(ONE, ZERO, fp32(0.5), SUBNORMAL)] * 5)
    add_special(6, synthetic_header(6), [(fp32(0.25), 0x80000010, fp32(0.5), ONE)] * 3
                + [(0x00000010, fp32(-0.25), 0x00400000, ONE)] * 3)

    # zero-factor rule and domains
    good = fp32(4.0)
    for quad, edges in ((0, (good, good, good, ZERO)), (0, (good, good, good, QUIET_NAN)),
                        (1, (good, good, good, ZERO)), (1, (good, good, good, MINUS_ZERO)),
                        (0, (MINUS_ZERO, good, good, good)), (1, (good, 0xFFC00000, good, good)),
                        (0, (good, good, MINUS_INF, good)), (1, (PLUS_INF, good, good, good)),
                        (0, (good, SUBNORMAL, good, good)), (1, (good, good, MINUS_SUBNORMAL, good)),
                        (1, (fp32(-3.0), good, good, good)), (0, (good, good, good, fp32(-3.0)))):
        count = rng.randint(3, 16)
        add_special(count, synthetic_header(count, quad=quad, edges=edges), clip_points(rng, count))
    header = make_header(count=6, quad=0, edges=(good,) * 3 + (ZERO,), insides=(ZERO, QUIET_NAN),
                         axis=(ZERO, ZERO, fp32(-1.0)), cutoff=fp32(0.5), apex=(ZERO, ZERO, fp32(10.0)))
    add_special(6, header, clip_points(rng, 6))

    # every count several times, mixed verdicts
    regular = []
    for count in list(range(3, 17)) * 4 + [5, 6, 9, 10, 13, 14] * 2:
        regular.append(draw(rng, scene, 0, count, pick(rng, MIXED)))

    rng.shuffle(regular)
    merged = []
    while specials or regular:
        source = specials if specials and (not regular or rng.random() < 0.5) else regular
        merged.append(source.pop(0))
    negative_patches = [(synthetic_header(count, cone=NEGATIVE_CONE), clip_points(rng, count))
                        for count in (16, 3)]
    merged[-12:-12] = negative_patches[:1]
    merged[-4:-4] = negative_patches[1:]

    patches = []
    for number, (header, points) in enumerate(merged):
        patches.append((replace_field(header, model.PATCH_ID, number), points, False))
    return patches


# Lanes 0 to 3 of the reissue_wait groups, and the slot_wait blocks of two 16-point patches and
# twelve 3-point patches
REISSUE_COUNTS = (13, 16, 12, 8)
SLOT_BLOCK = 14


def reissue_wait(rng, scene):
    return [draw(rng, scene, number, REISSUE_COUNTS[number % 4]) + (False,) for number in range(128)]


def slot_wait(rng, scene):
    return [draw(rng, scene, number, 16 if number % SLOT_BLOCK < 2 else 3, pick(rng, MOSTLY_SURVIVING)) + (False,)
            for number in range(20 * SLOT_BLOCK)]


def late_headers(rng, scene):
    patches = mixed_run(rng, scene, 100, ANY_COUNT)
    for number in (37, 81):
        header, points = draw(rng, scene, number, rng.choice((3, 16)))
        for low, bits in zip(model.AXIS + (model.CUTOFF,) + model.APEX,
                             NEGATIVE_CONE[0] + (NEGATIVE_CONE[1],) + NEGATIVE_CONE[2]):
            header = replace_field(header, low, bits)
        patches[number] = (header, points, False)
    return patches


# NEAR-BOUNDARY ARITHMETIC
# Each pair of records sits on both sides of a verdict flip: the cutoff or d of the second is one
# encoding step from that of the first, and the model's verdict differs. A fault worth one unit in
# the last place of an intermediate result then changes a verdict.

BOUNDARY_EYE_A = (1.5, 2.25, -18.0)
BOUNDARY_EYE_B = (-0.0371, 1250.5, 3.25e-5)
LARGEST = 0x7F7FFFFF


def flip(low, high, culls):
    """Adjacent encodings in [low, high] across which culls() changes, by bisection."""
    start = culls(low)
    if culls(high) == start:
        return None
    while high - low > 1:
        middle = (low + high) // 2
        if culls(middle) == start:
            low = middle
        else:
            high = middle
    return low, high


def normal_bits(x):
    bits = fp32(x)
    return bits if model.is_zero_or_normal(bits) and bits & 0x7FFFFFFF else None


def scaled_unit(rng, exponent_range):
    return scale(random_unit(rng), 2.0 ** rng.uniform(*exponent_range))


def perpendicular(rng, direction):
    while True:
        other = cross(direction, random_unit(rng))
        if dot(other, other) > 0.01:
            return normalize(other)


def boundary_vector(rng, eye):
    """Apex minus eye, with magnitudes from cancelling subtractions to near the FP32 limits."""
    style = rng.randrange(6)
    size = max(abs(e) for e in eye)
    if style == 0:
        return scaled_unit(rng, (-8.0, 8.0))
    if style == 1:
        return scale(random_unit(rng), size * 2.0 ** -rng.uniform(10.0, 22.0))
    if style == 2:
        return scaled_unit(rng, (20.0, 60.0))
    if style == 3:
        return add(scaled_unit(rng, (-60.0, -10.0)), scale(eye, -1.0))
    if style == 4:
        return scaled_unit(rng, rng.choice(((-66.0, -56.0), (56.0, 63.8))))
    return [rng.choice((-1.0, 1.0)) * 2.0 ** rng.uniform(-30.0, 30.0) for _ in range(3)]


def boundary_axis(rng, v):
    """Axis at a random angle to v, often nearly perpendicular so that the dot product cancels."""
    direction = normalize(v)
    across = perpendicular(rng, direction)
    if rng.random() < 0.5:
        cosine = rng.uniform(0.02, 0.98)
    else:
        cosine = 2.0 ** -rng.uniform(3.0, 20.0)
    axis = add(scale(direction, cosine), scale(across, math.sqrt(1.0 - cosine * cosine)))
    if rng.random() < 0.2:
        axis[rng.randrange(3)] = 0.0
    if rng.random() < 0.3:
        axis = [a * 2.0 ** rng.uniform(-20.0, 20.0) for a in axis]
    return axis


def cone_flip_pair(rng, eye_bits, negative):
    """Two cone records across the cutoff at which the model's verdict flips."""
    eye = [float(value(e)) for e in eye_bits]
    points = clip_points(rng, 3)
    while True:
        v = boundary_vector(rng, eye)
        axis = boundary_axis(rng, v)
        apex = [normal_bits(e + x) for e, x in zip(eye, v)]
        axis = [fp32(a) if a else ZERO for a in axis]
        if None in apex or not all(model.is_zero_or_normal(a) for a in axis):
            continue
        facing = sum(float(value(a)) * float(value(n)) - e * float(value(n))
                     for a, e, n in zip(apex, eye, axis))
        if (facing < 0) != negative:
            axis = [a ^ 0x80000000 if a else a for a in axis]
        sign = 0x80000000 if negative else 0

        def culls(magnitude):
            header = synthetic_header(3, cone=(tuple(axis), sign | magnitude, tuple(apex)))
            return model.cone_cull(header, eye_bits)

        pair = flip(model.MIN_NORMAL, LARGEST, culls)
        if pair is None:
            continue
        return [(synthetic_header(3, cone=(tuple(axis), sign | magnitude, tuple(apex))), points)
                for magnitude in pair]



def frustum_layout(rng, plane):
    """Three points outside one plane by a gap that some d closes, and inside every other plane."""
    w = 2.0 ** rng.uniform(-100.0, 100.0) * rng.uniform(1.0, 2.0)
    if plane != 5 and rng.random() < 0.4:
        w = -w
    style = rng.randrange(5)
    if style == 4 and w < 0:
        gap = abs(w) * rng.uniform(1.3, 2.0)
    elif style == 0:
        gap = abs(w) * 2.0 ** -rng.uniform(0.0, 22.0)
    elif style == 1:
        gap = abs(w) * 2.0 ** rng.uniform(-4.0, 4.0)
    elif style == 2:
        gap = abs(w) * 2.0 ** rng.uniform(4.0, 24.0)
    else:
        gap = abs(w) * rng.uniform(0.1, 3.0)
    wide = 4.0 * (abs(w) + gap)
    spread = (1.0, 2.0) if w < 0 else (0.5, 1.0)
    points = [[0.0, 0.0, 0.0, w * rng.uniform(*spread)] for _ in range(3)]
    points[rng.randrange(3)][3] = w

    # other axes span both planes
    for axis in range(3):
        if axis == plane // 2:
            continue
        low = -wide if axis < 2 else min(-wide, 0.0)
        points[0][axis] = low
        points[1][axis] = wide
        points[2][axis] = rng.uniform(low, wide)

    # the chosen plane
    axis = plane // 2
    if plane == 5:
        base = -gap
        values = [base, base * rng.uniform(1.0, 4.0), base * rng.uniform(1.0, 4.0)]
    elif plane % 2 == 0:
        base = w + gap
        values = [base, base + gap * rng.uniform(0.0, 4.0), base + abs(w) * rng.uniform(0.0, 2.0)]
    else:
        base = -w - gap
        values = [base, base - gap * rng.uniform(0.0, 4.0), base - abs(w) * rng.uniform(0.0, 2.0)]
    rng.shuffle(values)
    for index in range(3):
        points[index][axis] = values[index]
    if plane % 2 == 0 and plane < 4 and w < 0:
        points[rng.randrange(3)][axis] = max(values) + wide
    if plane % 2 == 1 and w < 0:
        points[rng.randrange(3)][axis] = min(values) - wide
    if plane == 4 and w < 0:
        points[rng.randrange(3)][2] = max(values) + wide
    return [tuple(fp32(c) for c in point) for point in points]


def frustum_flip_pair(rng, plane):
    """Two frustum records across the d at which the model's verdict flips."""
    while True:
        points = frustum_layout(rng, plane)
        if not all(model.is_zero_or_normal(c) for point in points for c in point):
            continue
        bound, _ = model.patch_bound(points)
        planes = model.frustum_planes(bound, 0)
        if not planes[plane] or sum(planes) != 1:
            continue
        pair = flip(0, LARGEST, lambda d: model.frustum_cull(bound, d))
        if pair is None:
            continue
        cone = ((ONE, ZERO, ZERO), fp32(1.5), (ONE, ONE, ONE))
        return [(synthetic_header(3, displacement=d, cone=cone), points) for d in pair]


def directed_cone(eye_bits):
    """Cone records for the cutoff extremes and for differences that fill every significand bit."""
    records = []
    visible = [(fp32(0.25), fp32(-0.25), fp32(0.5), ONE)] * 3
    tiny = fp32(2.0 ** -70)
    for cutoff, apex_x in ((tiny, fp32(1.0)), (tiny | 0x80000000, fp32(-1.0)),
                           (fp32(2.0 ** -64), fp32(1.0)), (fp32(-2.0 ** -64), fp32(-1.0))):
        eye_x = float(value(eye_bits[0]))
        apex = (fp32(eye_x + float(value(apex_x))), eye_bits[1], eye_bits[2])
        records.append((synthetic_header(3, cone=((ONE, ZERO, ZERO), cutoff, apex)), visible))

    # lo takes the largest significand below a power of two and is inexact
    for index, eye in enumerate(eye_bits):
        if not eye & 0x7FFFFFFF:
            continue
        power = ((eye >> 23 & 0xFF) + 30) << 23 | (eye & 0x80000000)
        apex = list(eye_bits)
        apex[index] = power
        axis = [ZERO] * 3
        axis[index] = (eye & 0x80000000) | ONE
        records.append((synthetic_header(3, cone=(tuple(axis), fp32(0.5), tuple(apex))), visible))
    return records


def directed_frustum():
    """A finite bound and a finite d whose sum passes the largest normal, upward and downward."""
    big = fp32(3.0e38)
    cone = ((ONE, ZERO, ZERO), fp32(1.5), (ONE, ONE, ONE))
    return [(synthetic_header(3, displacement=LARGEST, cone=cone), [(big, ZERO, fp32(0.5), ONE)] * 3),
            (synthetic_header(3, displacement=fp32(2.0e38), cone=cone),
             [(ZERO, big | 0x80000000, fp32(0.5), ONE), (ZERO, big, fp32(0.5), ONE), (ZERO, ZERO, ONE, ONE)])]


def directed_far_sticky():
    """Far-plane records whose z_min - d' is exact on the far path and one ulp above w_max + d'."""
    records = []
    cone = ((ONE, ZERO, ZERO), fp32(1.5), (ONE, ONE, ONE))
    for power, fraction in ((2, 2.0 ** -2), (2, 3.0 * 2.0 ** -4), (10, 2.0 ** -5), (-20, 5.0 * 2.0 ** -7),
                            (40, 2.0 ** -7), (100, 3.0 * 2.0 ** -4), (-100, 2.0 ** -2)):
        # z - d' is exactly the float above -2^power, and w + d' rounds up to -2^power
        top = 2.0 ** power
        small = top * fraction
        displacement = fp32(top - small - 2.0 ** (power - 24))
        w = fp32(-(2.0 * top - small))
        z = fp32(-small)
        side = fp32(top)
        assert value(displacement) == Fraction(top) - Fraction(small) - Fraction(2) ** (power - 24)
        assert w & 0xFFFF == 0 and z & 0xFFFF == 0
        points = [(side ^ 0x80000000, side, z, w), (side, side ^ 0x80000000, z, w), (ZERO, ZERO, z, w)]
        bound, _ = model.patch_bound(points)
        assert model.frustum_planes(bound, displacement) == (False,) * 4 + (True, False)
        records.append((synthetic_header(3, displacement=displacement, cone=cone), points))
    return records


def order_key_bf16(key):
    return key & 0x7FFF if key & 0x8000 else ~key & 0xFFFF


def directed_fold(rng):
    """Patches whose points move a bound by one key bit at a time, each patch once on every lane."""
    records = []
    cone = ((ONE, ZERO, ZERO), fp32(1.5), (ONE, ONE, ONE))
    for downward in (True, False):
        for high in range(15, 0, -2):
            steps = (high, high - 1)
            coordinates = []
            while len(coordinates) < 4:
                start = rng.getrandbits(16)
                mask = 1 << steps[0] | 1 << steps[1]
                start = start | mask if downward else start & ~mask
                keys = [start]
                for bit in steps:
                    keys.append(keys[-1] ^ 1 << bit)
                encodings = [order_key_bf16(key) for key in keys]
                if all(0 < (bits >> 7 & 0xFF) < 0xFF for bits in encodings):
                    coordinates.append([bits << 16 for bits in encodings])
            points = [tuple(coordinate[index] for coordinate in coordinates) for index in range(3)]
            header = synthetic_header(3, displacement=PLUS_INF, cone=cone)
            records += [(header, points)] * 4
    return records


CONE_PAIRS = 110
NEGATIVE_CONE_PAIRS = 50
PLANE_PAIRS = 80
BOUNDARY_PAIRS = 2 * (CONE_PAIRS + NEGATIVE_CONE_PAIRS) + 6 * PLANE_PAIRS


def boundary_run(rng, scene):
    pairs = []
    for eye in (scene.eye_a, scene.eye_b):
        for negative in [False] * CONE_PAIRS + [True] * NEGATIVE_CONE_PAIRS:
            pairs.append(cone_flip_pair(rng, eye, negative))
    for plane in range(6):
        for _ in range(PLANE_PAIRS):
            pairs.append(frustum_flip_pair(rng, plane))
    rng.shuffle(pairs)
    records = [record for pair in pairs for record in pair]
    records += directed_cone(scene.eye_a) + directed_cone(scene.eye_b) + directed_frustum()
    records += directed_far_sticky() + directed_fold(rng)
    return [(replace_field(header, model.PATCH_ID, number), points, False)
            for number, (header, points) in enumerate(records)]


def mixed(total, counts, table=MIXED):
    return lambda rng, scene: mixed_run(rng, scene, total, counts, table)


SCENE_EYE = (1.5, 2.25, -18.0)
SCENE_TARGET = (0.0, 0.0, 10.0)
ANY_COUNT = range(3, 17)

RUNS = {
    "workload": (workload, Scene(SCENE_EYE, SCENE_TARGET)),
    "traffic": (mixed(200, [16]), Scene(SCENE_EYE, SCENE_TARGET)),
    "short": (mixed(120, [3], MOSTLY_SURVIVING), Scene((-4.0, 1.0, -12.0), SCENE_TARGET)),
    "late_headers": (late_headers, Scene(NEGATIVE_EYE, (1.0, 0.0, 20.0))),
    "counts": (counts_run, Scene(REVIEW_EYE, (0.0, 0.0, 20.0), eye_b=NEGATIVE_EYE)),
    "backpressure": (mixed(120, ANY_COUNT), Scene((3.0, 6.5, -25.0), SCENE_TARGET)),
    "eye_move": (eye_move, Scene((0.0, 2.0, -20.0), SCENE_TARGET, eye_b=(0.5, -3.0, 40.0))),
    "core_reset": (mixed(80, ANY_COUNT), Scene(SCENE_EYE, SCENE_TARGET)),
    "cfg_reset": (mixed(80, ANY_COUNT), Scene(SCENE_EYE, SCENE_TARGET)),
    "both_resets": (mixed(80, ANY_COUNT), Scene(SCENE_EYE, SCENE_TARGET)),
    "registers": (mixed(64, ANY_COUNT), Scene(SCENE_EYE, SCENE_TARGET, enables=0x5)),
    "count_error": (count_error, Scene(SCENE_EYE, SCENE_TARGET)),
    "boundary": (boundary_run, Scene(BOUNDARY_EYE_A, SCENE_TARGET, eye_b=BOUNDARY_EYE_B)),
    "reissue_wait": (reissue_wait, Scene(SCENE_EYE, SCENE_TARGET)),
    "slot_wait": (slot_wait, Scene(SCENE_EYE, SCENE_TARGET)),
}


# RECORDS

def reasons(result):
    return int(result["frustum"]) | int(result["cone"]) << 1 | int(result["zero"]) << 2


def encode_record(header, points, info, survive_a, survive_b, reasons_a, reasons_b, error_patch):
    word = header
    for index, point in enumerate(points[:16]):
        for position, coordinate in enumerate(point):
            word |= coordinate << (POINTS_LOW + 128 * index + 32 * position)
    word |= info << INFO_LOW
    word |= survive_a << SURVIVE_A | survive_b << SURVIVE_B
    word |= reasons_a << REASONS_A | reasons_b << REASONS_B
    word |= int(error_patch) << COUNT_ERROR_PATCH
    return f"{word:0{RECORD_DIGITS}x}"


def build_run(name):
    builder, scene = RUNS[name]
    rng = random.Random(zlib.crc32(name.encode()))
    patches = builder(rng, scene)

    stream_a = model.PatchStream(scene.eye_a, scene.enables)
    stream_b = model.PatchStream(scene.eye_b, scene.enables)
    lines = []
    for header, points, error_patch in patches:
        result_a = stream_a.send(header, points, error_patch)
        result_b = stream_b.send(header, points, error_patch)
        lines.append(encode_record(header, points, result_a["info"], int(result_a["survive"]),
                                   int(result_b["survive"]), reasons(result_a), reasons(result_b),
                                   error_patch))

    counters = stream_a.counters
    config = [len(patches), *scene.eye_a, *scene.eye_b, scene.enables,
              counters["CULLED_FRUSTUM"], counters["CULLED_CONE"], counters["CULLED_ZERO"],
              counters["PATCHES"], counters["SURVIVORS"]]
    return "\n".join(lines) + "\n", "".join(f"{word:08x}\n" for word in config)


def write_all(folder):
    folder.mkdir(parents=True, exist_ok=True)
    for name in RUNS:
        patches, config = build_run(name)
        (folder / f"{name}.patches.hex").write_text(patches)
        (folder / f"{name}.cfg.hex").write_text(config)


# CHECK OF THE COMMITTED FILES

def decode_run(folder, name):
    config = [int(line, 16) for line in (folder / f"{name}.cfg.hex").read_text().split()]
    records = [int(line, 16) for line in (folder / f"{name}.patches.hex").read_text().split()]
    return config, records


def recheck(folder, name):
    """Decodes one run and compares every expected bit with a fresh run of the model."""
    errors = []
    config, records = decode_run(folder, name)
    if len(config) != 13 or config[0] != len(records):
        return [f"{name}: config has {len(config)} words for {len(records)} records"]
    eye_a, eye_b, enables = tuple(config[1:4]), tuple(config[4:7]), config[7]
    stream_a = model.PatchStream(eye_a, enables)
    stream_b = model.PatchStream(eye_b, enables)

    for number, record in enumerate(records):
        header = record & ((1 << 512) - 1)
        count = model.field(header, model.COUNT, 8)
        points = [tuple(model.field(record, POINTS_LOW + 128 * index + 32 * position)
                        for position in range(4)) for index in range(16)]
        if any(any(point) for point in points[count:]) or record >> (COUNT_ERROR_PATCH + 1):
            errors.append(f"{name} {number}: bits set outside the record fields")
        points = points[:count]
        error_patch = bool(record >> COUNT_ERROR_PATCH & 1)
        result_a = stream_a.send(header, points, error_patch)
        result_b = stream_b.send(header, points, error_patch)
        expected = (result_a["info"], int(result_a["survive"]), int(result_b["survive"]),
                    reasons(result_a), reasons(result_b))
        found = (model.field(record, INFO_LOW, 256), record >> SURVIVE_A & 1, record >> SURVIVE_B & 1,
                 record >> REASONS_A & 7, record >> REASONS_B & 7)
        if expected != found:
            errors.append(f"{name} {number}: record does not match the model")
        for result, eye in ((result_a, eye_a), (result_b, eye_b)):
            if result["cone"] and not model.exact_back_facing(header, eye):
                errors.append(f"{name} {number}: cone cull not confirmed in exact arithmetic")
            displacement = model.field(header, model.DISPLACEMENT)
            if result["frustum"] and not model.exact_outside_frustum(points, displacement):
                errors.append(f"{name} {number}: frustum cull not confirmed in exact arithmetic")

    counters = [stream_a.counters[counter] for counter in
                ("CULLED_FRUSTUM", "CULLED_CONE", "CULLED_ZERO", "PATCHES", "SURVIVORS")]
    if config[8:13] != counters:
        errors.append(f"{name}: counters {config[8:13]} differ from the model's {counters}")
    return errors


def check_content(folder):
    errors = []
    for name in RUNS:
        errors += recheck(folder, name)

    _, records = decode_run(folder, "workload")
    survive = [record >> SURVIVE_A & 1 for record in records]
    if len(records) != 512 or not all(survive[256:]):
        errors.append("workload: second half must survive")
    for start in range(256 - 4):
        if sum(survive[start:start + 5]) != 4:
            errors.append(f"workload: window at {start} is not 4 of 5")
    culled = [record >> REASONS_A & 7 for record in records[:256] if not record >> SURVIVE_A & 1]
    if any(reason != 1 for reason in culled):
        errors.append("workload: a culled patch is not culled by the frustum test alone")

    _, records = decode_run(folder, "counts")
    counts = [model.field(record, model.COUNT, 8) for record in records]
    for count in range(3, 17):
        if counts.count(count) < 3:
            errors.append(f"counts: count {count} appears {counts.count(count)} times")

    _, records = decode_run(folder, "late_headers")
    for number in (37, 81):
        record = records[number]
        if model.field(record, model.CUTOFF) != NEGATIVE_CONE[1] or not record >> SURVIVE_A & 1:
            errors.append(f"late_headers: patch {number} is not a surviving negative-cutoff case")

    _, records = decode_run(folder, "counts")
    review = [record for record in records if model.field(record, model.CUTOFF) == REVIEW_CONE[1]]
    negative = [record for record in records if model.field(record, model.CUTOFF) == NEGATIVE_CONE[1]]
    if len(review) != 2 or not all(record >> SURVIVE_A & 1 for record in review):
        errors.append("counts: the review cone cases must survive with eye A")
    if len(negative) != 2 or not all(record >> SURVIVE_B & 1 for record in negative):
        errors.append("counts: the negative-cutoff cases must survive with eye B")

    _, records = decode_run(folder, "boundary")
    for pair in range(BOUNDARY_PAIRS):
        first, second = records[2 * pair], records[2 * pair + 1]
        if all((first >> bit & 1) == (second >> bit & 1) for bit in (SURVIVE_A, SURVIVE_B)):
            errors.append(f"boundary: records {2 * pair} and {2 * pair + 1} have the same verdicts")

    _, records = decode_run(folder, "reissue_wait")
    counts = [model.field(record, model.COUNT, 8) for record in records]
    if counts != [REISSUE_COUNTS[number % 4] for number in range(len(records))]:
        errors.append("reissue_wait: the groups are not of 13, 16, 12 and 8 points")
    if not all(record >> SURVIVE_A & 1 for record in records):
        errors.append("reissue_wait: every patch must survive")

    _, records = decode_run(folder, "slot_wait")
    counts = [model.field(record, model.COUNT, 8) for record in records]
    if counts != [16 if number % SLOT_BLOCK < 2 else 3 for number in range(len(records))]:
        errors.append("slot_wait: the blocks are not two 16-point patches and twelve 3-point patches")

    _, records = decode_run(folder, "eye_move")
    differing = sum((record >> SURVIVE_A & 1) != (record >> SURVIVE_B & 1) for record in records)
    if differing < len(records) // 3:
        errors.append(f"eye_move: only {differing} verdicts differ between the eyes")
    return errors


def main():
    parser = argparse.ArgumentParser(description="Writes the testbench case files.")
    parser.add_argument("--out", type=pathlib.Path, default=CASES)
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare with the committed files")
    parser.add_argument("--cases", type=pathlib.Path, default=CASES, help="folder that --check reads")
    arguments = parser.parse_args()

    if not arguments.check:
        write_all(arguments.out)
        return 0

    errors = []
    cases = arguments.cases
    with tempfile.TemporaryDirectory() as temporary:
        fresh = pathlib.Path(temporary)
        write_all(fresh)
        expected = sorted(path.name for path in fresh.glob("*.hex"))
        committed = sorted(path.name for path in cases.glob("*.hex"))
        if expected != committed:
            errors.append(f"file sets differ: missing {sorted(set(expected) - set(committed))}, "
                          f"extra {sorted(set(committed) - set(expected))}")
        for name in expected:
            path = cases / name
            if path.exists() and path.read_bytes() != (fresh / name).read_bytes():
                errors.append(f"{name} differs from a fresh run of the generator")
    if not any(error.startswith("file sets") for error in errors):
        errors += check_content(cases)
    for error in errors:
        print(f"FAIL {error}")
    if errors:
        return 1
    print(f"pass: {len(RUNS)} case sets match the generator and the model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
