from fractions import Fraction
from functools import lru_cache
import math
import struct

MASK32 = 0xFFFFFFFF
MASK256 = (1 << 256) - 1

PLUS_INF = 0x7F800000
MINUS_INF = 0xFF800000
MIN_NORMAL = 0x00800000
ONE = 0x3F800000
BF16_NAN = 0x7FC0

ENABLE_FRUSTUM = 0x1
ENABLE_CONE = 0x2
ENABLE_ZERO = 0x4

# HEADER FIELDS (low bit of each)
PATCH_ID = 0
COUNT = 32
QUAD = 40
EDGE = (64, 96, 128, 160)
INSIDE = (192, 224)
AXIS = (256, 288, 320)
CUTOFF = 352
APEX = (384, 416, 448)
DISPLACEMENT = 480

# INFO WORD FIELDS (bit 256 of the survivor header beat is bit 0 here)
INFO_DISPLACEMENT = 128
INFO_NON_FINITE = 160
INFO_DISPLACEMENT_NAN = 161
INFO_COUNT_ERROR = 162

COUNTER_NAMES = ("CULLED_FRUSTUM", "CULLED_CONE", "CULLED_ZERO", "PATCHES", "SURVIVORS")


# FP32 ENCODING

def fp32(number):
    return struct.unpack("<I", struct.pack("<f", number))[0]


def to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits & MASK32))[0]


def field(word, low, width=32):
    return (word >> low) & ((1 << width) - 1)


def is_nan(bits):
    return (bits & 0x7F800000) == 0x7F800000 and (bits & 0x7FFFFF) != 0


def is_subnormal(bits):
    return (bits & 0x7F800000) == 0 and (bits & 0x7FFFFF) != 0


def is_non_finite(bits):
    return (bits & 0x7F800000) == 0x7F800000


def is_zero_or_normal(bits):
    exponent = (bits >> 23) & 0xFF
    return exponent != 0xFF and (exponent != 0 or (bits & 0x7FFFFF) == 0)


@lru_cache(maxsize=1 << 16)
def value(bits):
    """Exact value of an FP32 pattern: a Fraction, a float infinity, or None for NaN."""
    negative = bits >> 31 & 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        if fraction:
            return None
        return -math.inf if negative else math.inf
    if exponent == 0:
        magnitude = Fraction(fraction, 1 << 149)
    else:
        mantissa = fraction | 1 << 23
        shift = exponent - 150
        if shift >= 0:
            magnitude = Fraction(mantissa << shift)
        else:
            magnitude = Fraction(mantissa, 1 << -shift)
    return -magnitude if negative else magnitude


def bf16_value(bits16):
    return value((bits16 & 0xFFFF) << 16)


# DIRECTED ROUNDING ONTO ZEROS, NORMALS AND INFINITIES

def _round(x, upward, fraction_bits=23):
    sign_bit = 1 << (fraction_bits + 8)
    infinity = 0xFF << fraction_bits
    if x is None:
        return infinity | 1 << (fraction_bits - 1)
    if isinstance(x, float):
        if math.isnan(x):
            return infinity | 1 << (fraction_bits - 1)
        if math.isinf(x):
            return infinity if x > 0 else sign_bit | infinity
        x = Fraction(x)
    elif not isinstance(x, Fraction):
        x = Fraction(x)
    if x == 0:
        return 0

    negative = x < 0
    magnitude = -x if negative else x
    away = upward != negative
    numerator = magnitude.numerator
    denominator = magnitude.denominator
    exponent = numerator.bit_length() - denominator.bit_length()
    if (numerator << max(0, -exponent)) < (denominator << max(0, exponent)):
        exponent -= 1

    if exponent < -126:
        result = (1 << fraction_bits) if away else 0
    elif exponent > 127:
        result = infinity if away else infinity - 1
    else:
        shift = fraction_bits - exponent
        if shift >= 0:
            quotient, remainder = divmod(numerator << shift, denominator)
        else:
            quotient, remainder = divmod(numerator, denominator << -shift)
        if remainder and away:
            quotient += 1
        # A carry out of the mantissa lands in the exponent, and at the top exponent it gives infinity.
        result = ((exponent + 127) << fraction_bits) + quotient - (1 << fraction_bits)
    return result | (sign_bit if negative else 0)


def rd(x):
    return _round(x, False)


def ru(x):
    return _round(x, True)


SUM3_GRID_BITS = 31


def sum3(terms, upward):
    """Three-term sum: terms snapped to a grid 2^-31 below the largest term's leading bit, then rounded once."""
    largest = max(abs(term) for term in terms)
    if largest == 0:
        return 0
    exponent = largest.numerator.bit_length() - largest.denominator.bit_length()
    if Fraction(2) ** exponent > largest:
        exponent -= 1
    grid = Fraction(2) ** (exponent - SUM3_GRID_BITS)
    total = Fraction(0)
    for term in terms:
        steps = term / grid
        whole = math.ceil(steps) if upward else math.floor(steps)
        total += whole * grid
    return ru(total) if upward else rd(total)


def rd16(x):
    return _round(x, False, 7)


def ru16(x):
    return _round(x, True, 7)


def _add(a, b):
    if a is None or b is None:
        return None
    if isinstance(a, float) or isinstance(b, float):
        total = float(a) + float(b)
        return None if math.isnan(total) else total
    return a + b


# BOUND LANES

def bf16_bounds(fp32_bits):
    bits = fp32_bits & MASK32
    negative = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    high = bits >> 16

    if exponent == 0xFF:
        if fraction:
            return BF16_NAN, BF16_NAN
        return high, high
    if exponent == 0:
        if fraction == 0:
            return high, high
        return (0x8080, 0x8000) if negative else (0x0000, 0x0080)
    if bits & 0xFFFF == 0:
        return high, high

    away = high + 1
    return (away, high) if negative else (high, away)


def bf16_order(bits16):
    """Key of the total order of BF16 encodings used by the fold (-0 below +0, NaN on top)."""
    magnitude = bits16 & 0x7FFF
    return -magnitude - 1 if bits16 & 0x8000 else magnitude


def patch_bound(points):
    bound = None
    non_finite = False
    for point in points[:16]:
        pairs = [bf16_bounds(coordinate) for coordinate in point]
        non_finite = non_finite or any(is_non_finite(c) for c in point)
        if bound is None:
            bound = [b for pair in pairs for b in pair]
            continue
        for axis, (low, high) in enumerate(pairs):
            if bf16_order(low) < bf16_order(bound[2 * axis]):
                bound[2 * axis] = low
            if bf16_order(high) > bf16_order(bound[2 * axis + 1]):
                bound[2 * axis + 1] = high
    if bound is None:
        bound = [0] * 8
    return bound, non_finite


# FRUSTUM TEST

def effective_disp(d_bits):
    bits = d_bits & MASK32
    if is_nan(bits):
        return 0, True
    if bits >> 31 or bits == 0:
        return 0, False
    if is_subnormal(bits):
        return MIN_NORMAL, False
    return bits, False


def _less(a, b):
    return a is not None and b is not None and a < b


def frustum_planes(bound16, dprime_bits):
    """Outside each plane, in the order x_min > w_max, x_max < -w_max, y (same), z_min > w_max, z_max < 0."""
    displacement = value(dprime_bits & MASK32)
    negated = None if displacement is None else -displacement
    widened = []
    for index, bits16 in enumerate(bound16):
        edge = bf16_value(bits16)
        if index % 2 == 0:
            widened.append(value(rd(_add(edge, negated))))
        else:
            widened.append(value(ru(_add(edge, displacement))))
    x_min, x_max, y_min, y_max, z_min, z_max, _, w_max = widened
    minus_w_max = None if w_max is None else -w_max

    return (_less(w_max, x_min), _less(x_max, minus_w_max),
            _less(w_max, y_min), _less(y_max, minus_w_max),
            _less(w_max, z_min), _less(z_max, 0))


def frustum_cull(bound16, dprime_bits):
    return any(frustum_planes(bound16, dprime_bits))


def exact_outside_frustum(points, d):
    """True when every displaced point lies outside one clip plane, in exact arithmetic."""
    displacement = value(d & MASK32)
    if displacement is None or displacement == math.inf:
        return False
    if displacement == -math.inf or displacement < 0:
        displacement = Fraction(0)
    coordinates = []
    for point in points[:16]:
        exact = [value(c) for c in point]
        if any(c is None or isinstance(c, float) for c in exact):
            return False
        coordinates.append(exact)
    if not coordinates:
        return False

    margin = 2 * displacement
    return (all(x - w > margin for x, _, _, w in coordinates)
            or all(x + w < -margin for x, _, _, w in coordinates)
            or all(y - w > margin for _, y, _, w in coordinates)
            or all(y + w < -margin for _, y, _, w in coordinates)
            or all(z - w > margin for _, _, z, w in coordinates)
            or all(z < -displacement for _, _, z, _ in coordinates))


# CONE TEST

def cone_cull(header, eye):
    axis = [field(header, low) for low in AXIS]
    apex = [field(header, low) for low in APEX]
    cutoff = field(header, CUTOFF)
    eye = [e & MASK32 for e in eye]
    if not all(is_zero_or_normal(b) for b in axis + apex + eye + [cutoff]):
        return False

    low = []
    high = []
    products = []
    for a, e, n in zip(apex, eye, axis):
        difference = value(a) - value(e)
        low.append(value(rd(difference)))
        high.append(value(ru(difference)))
        if isinstance(low[-1], float) or isinstance(high[-1], float):
            return False
        u = low[-1] if value(n) >= 0 else high[-1]
        products.append(value(rd(u * value(n))))
        if isinstance(products[-1], float):
            return False
    t = value(sum3(products, False))
    if isinstance(t, float):
        return False

    c = value(cutoff)
    if c >= 0:
        magnitudes = [max(abs(lo), abs(hi)) for lo, hi in zip(low, high)]
        round_square = ru
    else:
        magnitudes = [Fraction(0) if lo <= 0 <= hi else min(abs(lo), abs(hi))
                      for lo, hi in zip(low, high)]
        round_square = rd
    squares = [value(round_square(m * m)) for m in magnitudes]
    if any(isinstance(s, float) for s in squares):
        return False
    length2 = value(sum3(squares, round_square is ru))
    cutoff2 = value(round_square(c * c))
    if isinstance(length2, float) or isinstance(cutoff2, float):
        return False

    if c >= 0:
        return t >= 0 and t * t >= cutoff2 * length2
    return t >= 0 or t * t <= cutoff2 * length2


def exact_back_facing(header, eye):
    """t >= c |v| in exact arithmetic, False for any infinite or NaN input."""
    axis = [value(field(header, low)) for low in AXIS]
    apex = [value(field(header, low)) for low in APEX]
    c = value(field(header, CUTOFF))
    eye = [value(e & MASK32) for e in eye]
    if any(x is None or isinstance(x, float) for x in axis + apex + eye + [c]):
        return False

    v = [a - e for a, e in zip(apex, eye)]
    t = sum(vi * ni for vi, ni in zip(v, axis))
    length2 = sum(vi * vi for vi in v)
    if c >= 0:
        return t >= 0 and t * t >= c * c * length2
    return t >= 0 or t * t <= c * c * length2


# ZERO-FACTOR RULE

def zero_cull(header):
    used = EDGE if field(header, QUAD, 1) else EDGE[:3]
    for low in used:
        bits = field(header, low)
        if is_nan(bits) or value(bits) <= 0:
            return True
    return False


# HEADER BUILDER

def make_header(patch_id=0, count=16, quad=1, edges=(ONE,) * 4, insides=(ONE,) * 2,
                axis=(0, 0, 0), cutoff=0, apex=(0, 0, 0), displacement=0, reserved=0):
    """Header beat from FP32 bit patterns."""
    header = (patch_id & MASK32) | (count & 0xFF) << COUNT | (quad & 1) << QUAD
    header |= (reserved & ((1 << 23) - 1)) << 41
    for low, bits in zip(EDGE, edges):
        header |= (bits & MASK32) << low
    for low, bits in zip(INSIDE, insides):
        header |= (bits & MASK32) << low
    for low, bits in zip(AXIS, axis):
        header |= (bits & MASK32) << low
    header |= (cutoff & MASK32) << CUTOFF
    for low, bits in zip(APEX, apex):
        header |= (bits & MASK32) << low
    header |= (displacement & MASK32) << DISPLACEMENT
    return header


# VERDICT AND SURVIVOR STREAM

def info_word(bound16, dprime_bits, non_finite, displacement_nan, count_error):
    word = 0
    for index, bits16 in enumerate(bound16):
        word |= (bits16 & 0xFFFF) << (16 * index)
    word |= (dprime_bits & MASK32) << INFO_DISPLACEMENT
    word |= int(bool(non_finite)) << INFO_NON_FINITE
    word |= int(bool(displacement_nan)) << INFO_DISPLACEMENT_NAN
    word |= int(bool(count_error)) << INFO_COUNT_ERROR
    return word


def verdict(header, points, eye, enables, count_error=False):
    bound, non_finite = patch_bound(points)
    dprime, displacement_nan = effective_disp(field(header, DISPLACEMENT))
    raw = {
        "frustum": frustum_cull(bound, dprime),
        "cone": cone_cull(header, eye),
        "zero": zero_cull(header),
    }
    enabled = {
        "frustum": bool(enables & ENABLE_FRUSTUM),
        "cone": bool(enables & ENABLE_CONE),
        "zero": bool(enables & ENABLE_ZERO),
    }
    culled_by = {name: raw[name] and enabled[name] for name in raw}
    survive = bool(count_error or non_finite or displacement_nan or not any(culled_by.values()))

    result = {name: (not survive) and culled_by[name] for name in raw}
    result.update({
        "survive": survive,
        "info": info_word(bound, dprime, non_finite, displacement_nan, count_error),
        "bound": bound,
        "dprime": dprime,
        "non_finite": non_finite,
        "displacement_nan": displacement_nan,
        "raw": raw,
    })
    return result


def output_count(header):
    return min(max(field(header, COUNT, 8), 3), 16)


def survivor_beats(header, points, info):
    count = output_count(header)
    beats = [((header & MASK256) | (info & MASK256) << 256, 1, 0)]
    beat_total = (count + 3) // 4
    for beat in range(beat_total):
        data = 0
        for lane in range(4):
            index = 4 * beat + lane
            if index >= count or index >= len(points):
                continue
            for position, coordinate in enumerate(points[index]):
                data |= (coordinate & MASK32) << (128 * lane + 32 * position)
        beats.append((data, 0, int(beat == beat_total - 1)))
    return beats


class PatchStream:
    """Patches in number order against one eye and one CONTROL value at a time."""

    def __init__(self, eye=(0, 0, 0), enables=0x7):
        self.eye = tuple(e & MASK32 for e in eye)
        self.enables = enables & 0x7
        self.count_error = False
        self.counters = {name: 0 for name in COUNTER_NAMES}
        self.beats = []

    def set_eye(self, eye):
        self.eye = tuple(e & MASK32 for e in eye)

    def set_enables(self, enables):
        self.enables = enables & 0x7

    def write_counter(self, name, data):
        self.counters[name] = data & MASK32

    def _count(self, name):
        self.counters[name] = (self.counters[name] + 1) & MASK32

    def send(self, header, points, count_error=False):
        count = field(header, COUNT, 8)
        if count_error or not 3 <= count <= 16 or len(points) != count:
            self.count_error = True

        result = verdict(header, points[:16], self.eye, self.enables, self.count_error)
        self._count("PATCHES")
        if result["survive"]:
            self._count("SURVIVORS")
            self.beats.extend(survivor_beats(header, points[:16], result["info"]))
        for name, counter in (("frustum", "CULLED_FRUSTUM"), ("cone", "CULLED_CONE"),
                              ("zero", "CULLED_ZERO")):
            if result[name]:
                self._count(counter)
        return result

    def run(self, patches):
        for patch in patches:
            self.send(*patch)
        return self.beats, dict(self.counters)
