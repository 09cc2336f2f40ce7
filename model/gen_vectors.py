"""Test vectors of the DMT block, generated with the reference model.

Each run writes tb/vectors/NAME.req.hex, .mem.hex, .exp.hex and .meta.hex (the
flush run also .mem2.hex and .exp2.hex). Seeds are fixed, so every run of this
script writes the same files. Usage: python3 model/gen_vectors.py [RUN ...]
"""

import math
import os
import random
import sys

import dmt_model as model
import exact_check

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUT = os.path.join(ROOT, "tb", "vectors")

F = model.from_float
TIE_STEPS = 64              # fixed-point steps kept between the two best hits
EDGE_MARGIN = 2.0 ** -14    # grid units kept between the best hit and its leaf's edges
FOOTPRINT_MARGIN = 2.0 ** -6   # grid units around a leaf that a path must reach to be tried
FLT_MAX = model.FP_MAX


# ---------------------------------------------------------------------------
# Displacement blocks
# ---------------------------------------------------------------------------

def vertex_level(x, y):
    if (x, y) in ((0, 0), (8, 0), (0, 8)):
        return 0
    if x % 4 == 0 and y % 4 == 0:
        return 1
    if x % 2 == 0 and y % 2 == 0:
        return 2
    return 3


def build_block(corner_height, correction, e2, e3):
    """Line from three corner heights and a rule for each midpoint's correction.

    correction(m, a, b, predicted, level) gives the wanted correction of vertex m, the
    midpoint of a and b; it is clamped to the level's bound.
    """
    bound = {1: (-1024, 1023), 2: (1 - (1 << e2), (1 << e2) - 1),
             3: (1 - (1 << e3), (1 << e3) - 1)}
    heights = {}
    slots = {}
    for corner in ((0, 0), (8, 0), (0, 8)):
        heights[corner] = max(0, min(2047, int(round(corner_height(corner)))))
        slots[corner] = heights[corner]
    triangles = [(True, 0, 0, 8)]
    for _ in range(3):
        finer = []
        for up, i, j, n in triangles:
            c0, c1, c2 = model.node_corners(up, i, j, n)
            for a, b in ((c0, c1), (c1, c2), (c2, c0)):
                m = ((a[0] + b[0]) // 2, (a[1] + b[1]) // 2)
                if m in heights:
                    continue
                level = vertex_level(*m)
                low, high = bound[level]
                predicted = (heights[a] + heights[b]) >> 1
                value = max(low, min(high, correction(m, a, b, predicted, level)))
                heights[m] = max(0, min(2047, predicted + value))
                slots[m] = value & 0x7FF
            finer += [model.child_geometry(up, i, j, n, c) for c in range(4)]
        triangles = finer
    line = 0
    for (x, y), value in slots.items():
        line |= value << (11 * model.vertex_slot(x, y))
    line |= e2 << 495 | e3 << 499
    assert model.all_heights(line) == heights
    return line


def encode_block(target, e2, e3):
    """Line whose decoded heights follow target(x, y) within the correction bounds."""
    return build_block(lambda corner: target(*corner),
                       lambda m, a, b, predicted, level: int(round(target(*m))) - predicted,
                       e2, e3)


def rough_block(rng, base, e2, e3):
    """Line of a rough surface: the smooth shape base(x, y) plus detail at every level.

    Each midpoint takes the base shape's own bend over its edge plus a detail drawn
    uniformly over the whole correction bound of its level. Level 1 has no bound in the
    format; its detail bound is twice the level-2 bound, so that the detail halves with
    the edge length at every level.
    """
    detail = {1: (1 << (e2 + 1)) - 1, 2: (1 << e2) - 1, 3: (1 << e3) - 1}

    def correction(m, a, b, predicted, level):
        bend = base(*m) - (base(*a) + base(*b)) / 2.0
        return int(round(bend + rng.uniform(-1.0, 1.0) * detail[level]))
    return build_block(lambda corner: base(*corner), correction, e2, e3)


def smooth_target(rng, base=None, amplitude=None, frequencies=(0.5, 3.5)):
    """Smooth height field over the grid, in height steps: three waves, each with
    frequencies in half-periods over the base triangle's side."""
    base = rng.uniform(250, 1300) if base is None else base
    amplitude = rng.uniform(60, 380) if amplitude is None else amplitude
    waves = []
    for _ in range(3):
        waves.append((rng.uniform(0.3, 1.0) * amplitude / 2, rng.uniform(*frequencies),
                      rng.uniform(*frequencies), rng.uniform(0, 2 * math.pi)))

    def target(x, y):
        u, v = x / 8.0, y / 8.0
        value = base
        for a, fu, fv, phase in waves:
            value += a * math.sin(fu * u * math.pi + phase) * math.cos(fv * v * math.pi)
        return value
    return target


def flat_block(height):
    return encode_block(lambda x, y: height, 0, 0)


# ---------------------------------------------------------------------------
# Patches: base triangle, displacement block, line address
# ---------------------------------------------------------------------------

def vec_norm(a):
    return math.sqrt(sum(c * c for c in a))


def vec_scale(a, k):
    return tuple(c * k for c in a)


def vec_add(a, b):
    return tuple(x + y for x, y in zip(a, b))


def vec_cross(a, b):
    return (a[1] * b[2] - a[2] * b[1], a[2] * b[0] - a[0] * b[2], a[0] * b[1] - a[1] * b[0])


def random_unit(rng):
    while True:
        a = (rng.gauss(0, 1), rng.gauss(0, 1), rng.gauss(0, 1))
        length = vec_norm(a)
        if length > 1e-3:
            return vec_scale(a, 1.0 / length)


def fp_vec(a):
    return tuple(F(c) for c in a)


def real_vec(a):
    return tuple(model.to_float(c) for c in a)


class Patch:
    """A base triangle with its block: FP32 beat fields and double copies."""

    def __init__(self, p0, p1, p2, n, line_address, block):
        self.p0, self.p1, self.p2, self.n = fp_vec(p0), fp_vec(p1), fp_vec(p2), fp_vec(n)
        self.line_address = line_address
        self.block = block
        self.heights = model.all_heights(block)
        self.beat = model.triangle_beat(self.p0, self.p1, self.p2, self.n, line_address)
        self.p0r, self.p1r, self.p2r, self.nr = (real_vec(v) for v in
                                                 (self.p0, self.p1, self.p2, self.n))
        self.e1 = tuple(b - a for a, b in zip(self.p0r, self.p1r))
        self.e2 = tuple(b - a for a, b in zip(self.p0r, self.p2r))

    def world(self, x, y, h):
        """World point of grid coordinates (x, y) at height h (height steps)."""
        return tuple(self.p0r[k] + x / 8.0 * self.e1[k] + y / 8.0 * self.e2[k]
                     + h * self.nr[k] for k in range(3))

    def up(self):
        return vec_scale(self.nr, 1.0 / vec_norm(self.nr))

    def with_block(self, block):
        return Patch(self.p0r, self.p1r, self.p2r, self.nr, self.line_address, block)


def base_triangle(rng):
    """(size, p0, e1, e2, height direction): edges of about size world units, at
    angles of 37 to 127 degrees, and a height direction up to 14 degrees off the normal."""
    size = rng.uniform(0.6, 3.0)
    while True:
        a = vec_scale(random_unit(rng), size * rng.uniform(0.7, 1.3))
        b = vec_scale(random_unit(rng), size * rng.uniform(0.7, 1.3))
        cosine = sum(x * y for x, y in zip(a, b)) / (vec_norm(a) * vec_norm(b))
        if -0.6 < cosine < 0.8:
            break
    p0 = tuple(rng.uniform(-20, 20) for _ in range(3))
    normal = vec_cross(a, b)
    normal = vec_scale(normal, 1.0 / vec_norm(normal))
    tilt = vec_scale(random_unit(rng), rng.uniform(0.0, 0.25))
    direction = vec_add(normal, tilt)
    direction = vec_scale(direction, 1.0 / vec_norm(direction))
    return size, p0, a, b, direction


def random_patch(rng, line_address, block=None, e2=None, e3=None):
    """Gentle patch: 2048 height steps span 0.35 of the edge, smooth heights."""
    size, p0, a, b, direction = base_triangle(rng)
    n = vec_scale(direction, size * 0.35 / 2048)
    if block is None:
        block = encode_block(smooth_target(rng),
                             rng.choice((3, 4, 5)) if e2 is None else e2,
                             rng.choice((1, 2, 3)) if e3 is None else e3)
    return Patch(p0, vec_add(p0, a), vec_add(p0, b), n, line_address, block)


ROUGH_HEIGHT_SPAN = 2.0           # world length of 2048 height steps, in edge lengths
ROUGH_MEAN = (850, 1200)          # base shape's mean height, height steps
ROUGH_AMPLITUDE = (300, 700)      # base shape's wave amplitude, height steps
ROUGH_FREQUENCIES = (0.25, 1.0)   # base shape's half-periods over a side
ROUGH_E2 = (6, 7, 8)              # level-2 bounds 63 to 255 height steps
ROUGH_E3 = (5, 6, 7)              # level-3 bounds 31 to 127 height steps


def rough_patch(rng, line_address):
    """Rough patch: a smooth base shape with detail at every level, displaced about as
    far as the triangle is wide."""
    size, p0, a, b, direction = base_triangle(rng)
    n = vec_scale(direction, size * ROUGH_HEIGHT_SPAN / 2048)
    base = smooth_target(rng, rng.uniform(*ROUGH_MEAN), rng.uniform(*ROUGH_AMPLITUDE),
                         ROUGH_FREQUENCIES)
    block = rough_block(rng, base, rng.choice(ROUGH_E2), rng.choice(ROUGH_E3))
    return Patch(p0, vec_add(p0, a), vec_add(p0, b), n, line_address, block)


# ---------------------------------------------------------------------------
# Rays
# ---------------------------------------------------------------------------

def surface_point(rng, patch, margin=0.04):
    """Random point inside a random leaf, on the leaf's plane: (x, y, h)."""
    path = rng.randrange(64)
    up, i, j, n = model.node_geometry(3, path)
    corners = model.node_corners(up, i, j, n)
    while True:
        w = [rng.random() for _ in range(3)]
        total = sum(w)
        w = [c / total for c in w]
        if min(w) > margin:
            break
    x = sum(wk * c[0] for wk, c in zip(w, corners))
    y = sum(wk * c[1] for wk, c in zip(w, corners))
    h = sum(wk * patch.heights[c] for wk, c in zip(w, corners))
    return x, y, h


def aimed_ray(rng, patch, target, angle_degrees, distance, t_max=None, t_min=0.0):
    """Ray arriving at target from the upper side of the patch.

    angle_degrees is measured from the height direction; the direction has a random
    length so that t is not the distance.
    """
    up = patch.up()
    while True:
        side = random_unit(rng)
        side = vec_add(side, vec_scale(up, -sum(a * b for a, b in zip(side, up))))
        if vec_norm(side) > 0.1:
            break
    side = vec_scale(side, 1.0 / vec_norm(side))
    angle = math.radians(angle_degrees)
    toward = vec_scale(vec_add(vec_scale(up, math.cos(angle)), vec_scale(side, math.sin(angle))),
                       -1.0)
    scale = math.exp(rng.uniform(math.log(0.2), math.log(5.0)))
    origin = vec_add(target, vec_scale(toward, -distance))
    direction = vec_scale(toward, scale)
    t_hit = distance / scale
    if t_max is None:
        t_max_bits = model.FP_INF
    elif t_max == "near":
        t_max_bits = F(t_hit * rng.uniform(0.3, 0.9))
    elif t_max == "far":
        t_max_bits = F(t_hit * rng.uniform(1.5, 50.0))
    else:
        t_max_bits = t_max
    t_min_bits = F(t_min * t_hit)
    return (t_min_bits, t_max_bits, fp_vec(origin), fp_vec(direction))


def random_ray(rng, patch, kind):
    """A ray of one kind on a patch: (t_min, t_max, origin, direction) as FP32."""
    distance = rng.uniform(1.0, 30.0)
    t_max = rng.choice((None, None, None, "far", model.FP_MAX, F(1.0e4)))
    if kind == "surface":
        # directions uniform over the upper hemisphere, up to 88 degrees from the height axis
        x, y, h = surface_point(rng, patch)
        angle = math.degrees(math.acos(rng.uniform(math.cos(math.radians(88)), 1.0)))
        return aimed_ray(rng, patch, patch.world(x, y, h), angle, distance, t_max)
    if kind == "skim":
        x, y, h = surface_point(rng, patch)
        return aimed_ray(rng, patch, patch.world(x, y, h), rng.uniform(84, 89), distance, t_max)
    if kind == "over":
        x, y, h = surface_point(rng, patch)
        return aimed_ray(rng, patch, patch.world(x, y, h + rng.uniform(40, 500)),
                         rng.uniform(70, 89), distance, t_max)
    if kind == "outside":
        while True:
            x, y = rng.uniform(-3, 11), rng.uniform(-3, 11)
            if x < -0.2 or y < -0.2 or x + y > 8.2:
                break
        h = rng.uniform(0, 2047)
        return aimed_ray(rng, patch, patch.world(x, y, h), rng.uniform(0, 70), distance, t_max)
    if kind == "cut":
        x, y, h = surface_point(rng, patch)
        return aimed_ray(rng, patch, patch.world(x, y, h), rng.uniform(0, 70), distance, "near")
    if kind == "late":
        x, y, h = surface_point(rng, patch)
        return aimed_ray(rng, patch, patch.world(x, y, h), rng.uniform(0, 50), distance, t_max,
                         t_min=rng.uniform(0.2, 0.9))
    raise ValueError(kind)


def hemisphere_angle(rng, limit_degrees):
    """Angle from the height axis of a direction uniform over the upper hemisphere's cap
    up to limit_degrees."""
    return math.degrees(math.acos(rng.uniform(math.cos(math.radians(limit_degrees)), 1.0)))


ROUGH_LIMIT = 85.0          # widest angle of a direction from the height axis, degrees
ROUGH_SKIM = (80.0, 89.0)   # angles of a skimming ray from the height axis, degrees


def rough_ray(rng, patch, kind):
    """A ray of one kind on a rough patch: (t_min, t_max, origin, direction) as FP32.

    Every kind but skim comes from a direction uniform over the upper hemisphere up to
    ROUGH_LIMIT degrees; a skimming ray starts below the patch's highest vertex.
    """
    distance = rng.uniform(1.0, 30.0)
    t_max = rng.choice((None, None, None, "far", model.FP_MAX, F(1.0e4)))
    if kind == "skim":
        # origin between the target's height and the top, so the ray runs through the relief
        x, y, h = surface_point(rng, patch)
        top = max(patch.heights.values())
        rise = max(1.0, rng.uniform(0.05, 1.0) * (top - h))
        angle = rng.uniform(*ROUGH_SKIM)
        distance = rise * vec_norm(patch.nr) / math.cos(math.radians(angle))
        return aimed_ray(rng, patch, patch.world(x, y, h), angle, distance, t_max)
    angle = hemisphere_angle(rng, ROUGH_LIMIT)
    if kind == "surface":
        x, y, h = surface_point(rng, patch)
        return aimed_ray(rng, patch, patch.world(x, y, h), angle, distance, t_max)
    if kind == "outside":
        while True:
            x, y = rng.uniform(-3, 11), rng.uniform(-3, 11)
            if x < -0.2 or y < -0.2 or x + y > 8.2:
                break
        h = rng.uniform(0, 2047)
        return aimed_ray(rng, patch, patch.world(x, y, h), angle, distance, t_max)
    if kind == "cut":
        x, y, h = surface_point(rng, patch)
        return aimed_ray(rng, patch, patch.world(x, y, h), angle, distance, "near")
    if kind == "late":
        x, y, h = surface_point(rng, patch)
        return aimed_ray(rng, patch, patch.world(x, y, h), angle, distance, t_max,
                         t_min=rng.uniform(0.2, 0.9))
    raise ValueError(kind)


# reference workload: hits, misses beside the patch, t_max before and t_min past the hit
ROUGH_KINDS = ["surface"] * 12 + ["skim"] * 4 + ["outside"] * 3 + ["cut"] * 1 + ["late"] * 1
ROUGH_SURFACE_KINDS = ["surface"] * 3 + ["skim"] * 1


GENTLE_KINDS = (["surface"] * 12 + ["over"] * 4 + ["outside"] * 3 + ["cut"] * 1
                + ["late"] * 1)


# ---------------------------------------------------------------------------
# Model runs and the order-independence filter
# ---------------------------------------------------------------------------

def passes_over(row_b, up, i, j, margin=0.0):
    """Whether the ray's path over the base plane, t >= t_min, meets a leaf's footprint
    widened by margin grid units."""
    px = 8.0 * model.to_float(row_b["ou"])
    py = 8.0 * model.to_float(row_b["ov"])
    qx = 8.0 * model.to_float(row_b["du"])
    qy = 8.0 * model.to_float(row_b["dv"])
    sign = 1.0 if up else -1.0
    # half-planes a + b t >= 0 of the closed footprint
    planes = [(sign * (px - i), sign * qx), (sign * (py - j), sign * qy),
              (sign * (i + j + sign - px - py), -sign * (qx + qy))]
    low, high = model.to_float(row_b["t_min"]), math.inf
    for a, b in planes:
        a += margin
        if b == 0.0:
            if a < 0.0:
                return False
            continue
        root = -a / b
        if b > 0.0:
            low = max(low, root)
        else:
            high = min(high, root)
    return low <= high


def exhaustive_hits(ray_value, patch, t_max):
    """Every leaf hit that the secant unit accepts, with t <= t_max: (t, path, detail).

    Leaves that the ray's path misses by more than FOOTPRINT_MARGIN grid units are
    skipped: the secant unit accepts only points inside the leaf.
    """
    detail = model.setup_detail(ray_value, patch.beat)
    row_b = model.row_b_fields(detail["row_b"])
    hits = []
    for path in range(64):
        up, i, j, n = model.node_geometry(3, path)
        if not passes_over(row_b, up, i, j, FOOTPRINT_MARGIN):
            continue
        corners = model.node_corners(up, i, j, n)
        leaf = dict(row_b, path=path, heights=tuple(patch.heights[c] for c in corners))
        result = model.secant_detail(leaf)
        if result["hit"] and model.to_float(result["t"]) <= model.to_float(t_max):
            hits.append((model.to_float(result["t"]), path, result))
    hits.sort(key=lambda h: (h[0], h[1]))
    return hits, detail["E"]


def edge_distance(result):
    """Distance in grid units from the hit point to its leaf's three edges."""
    i, j = result["anchor"]
    x, y, s = (model.to_float(result[k]) for k in ("x", "y", "s"))
    if result["up"]:
        return min(x - i, y - j, i + j + 1 - s)
    return min(i - x, j - y, s - (i + j - 1))


def check_ray(ray_value, patch, memory, require=None):
    """(reason or None, traversal): None when no order of leaf results changes the record
    and the traversal meets require."""
    sequential = model.traverse(ray_value, patch.beat, memory)
    if require is not None and not require(sequential):
        return "requirement", sequential
    if sequential["setup"]["status"] != model.STATUS_DONE:
        return None, sequential
    lagging = model.traverse(ray_value, patch.beat, memory, feedback=False)
    if lagging["record"] != sequential["record"]:
        return "order", sequential
    t_max = model.ray_fields(ray_value)["t_max"]
    hits, exponent = exhaustive_hits(ray_value, patch, t_max)
    fields = model.record_fields(sequential["record"])
    if not hits:
        return (None if not fields["hit"] else "exhaustive"), sequential
    best_t, best_path, best = hits[0]
    if not fields["hit"] or fields["leaf"] != best_path or fields["t"] != best["t"]:
        return "exhaustive", sequential
    if len(hits) > 1:
        first = model.fixed_from_fp(best["t"], exponent, 1, model.T_W)
        second = model.fixed_from_fp(hits[1][2]["t"], exponent, 1, model.T_W)
        if second - first <= TIE_STEPS:
            return "tie", sequential
    if edge_distance(best) < EDGE_MARGIN:
        return "edge", sequential
    return None, sequential


class Run:
    """Rays of one run with their beats, memory image and expected records."""

    def __init__(self, name):
        self.name = name
        self.rays = []          # (ray geometry, patch)
        self.records = []
        self.steps = []
        self.leaves = []
        self.rejected = {}
        self.memory = {}
        self.meta_extra = [0, 0, 0]

    def add_patch(self, patch):
        self.memory[patch.line_address] = patch.block

    def try_add(self, geometry, patch, require=None):
        """Adds the ray when it passes the filter and require(traversal); returns it."""
        self.add_patch(patch)
        ray_value = model.ray_beat(len(self.rays), *geometry)
        reason, result = check_ray(ray_value, patch, self.memory, require)
        if reason is not None:
            self.rejected[reason] = self.rejected.get(reason, 0) + 1
            return None
        self.rays.append((geometry, patch))
        self.records.append(result["record"])
        self.steps.append(result["steps"])
        self.leaves.append(result["leaves"])
        return result

    def add_unchecked(self, geometry, patch):
        """Adds a ray of a special case, which is kept whatever the filter says."""
        self.add_patch(patch)
        ray_value = model.ray_beat(len(self.rays), *geometry)
        reason, result = check_ray(ray_value, patch, self.memory)
        self.rays.append((geometry, patch))
        self.records.append(result["record"])
        self.steps.append(result["steps"])
        self.leaves.append(result["leaves"])
        return reason, result

    def beats(self):
        out = []
        for ray_id, (geometry, patch) in enumerate(self.rays):
            out.append(model.ray_beat(ray_id, *geometry))
            out.append(patch.beat)
        return out

    def hits(self):
        return sum(model.record_fields(r)["hit"] for r in self.records)


# ---------------------------------------------------------------------------
# Line addresses
# ---------------------------------------------------------------------------

def spread_lines(rng, count, tag_base):
    """count distinct line addresses over all banks and sets, at most two a set."""
    lines = []
    for k in range(count):
        bank_set = (k * 97) % 256
        tag = tag_base + k // 256 * 0x10 + rng.randrange(8)
        line = tag << 8 | bank_set
        while line in lines:
            line += 1 << 8
        lines.append(line)
    return lines


def set_of(line):
    return line & 0xFF


# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

def fill_rays(run, rng, patch, count, kinds, require=None, attempts=200, make=random_ray):
    """Adds count rays of random kinds on one patch, each made by make(rng, patch, kind)."""
    added = 0
    for _ in range(count * attempts):
        if added == count:
            break
        geometry = make(rng, patch, rng.choice(kinds))
        if run.try_add(geometry, patch, require) is not None:
            added += 1
    assert added == count, (run.name, added, count)


def run_workload():
    rng = random.Random(1001)
    run = Run("workload")
    lines = spread_lines(rng, 24, 0x12340)
    patches = [rough_patch(rng, line) for line in lines]
    total = 1500
    warm = 200
    order = list(range(len(patches)))
    rng.shuffle(order)
    while len(run.rays) < total:
        if order:
            index = order.pop()
        else:
            index = rng.randrange(len(patches))
        length = min(rng.randint(2, 8), total - len(run.rays))
        fill_rays(run, rng, patches[index], length, ROUGH_KINDS, make=rough_ray)
    first = {patch.line_address for _, patch in run.rays[:warm]}
    assert first == set(lines), "warm-up must touch every line"
    run.meta_extra = [warm, 0, 0]
    return run


def run_single():
    rng = random.Random(1002)
    run = Run("single")
    patch = random_patch(rng, 0x5A5A5)
    fill_rays(run, rng, patch, 1, ["skim"],
              require=lambda r: r["steps"] >= 5 and model.record_fields(r["record"])["hit"])
    return run


def run_steady():
    rng = random.Random(1003)
    run = Run("steady")
    patch = rough_patch(rng, 0x33333)
    fill_rays(run, rng, patch, 200, ROUGH_SURFACE_KINDS, make=rough_ray,
              require=lambda r: r["steps"] >= 6)
    return run


def run_misses():
    rng = random.Random(1004)
    run = Run("misses")
    lines = spread_lines(rng, 300, 0x200000)
    patches = [random_patch(rng, line) for line in lines]
    rng.shuffle(patches)
    shared = 0
    for k, patch in enumerate(patches):
        fill_rays(run, rng, patch, 1, GENTLE_KINDS)
        # every third line gets a second ray a few rays later, while its miss is pending
        if k % 3 == 0 and shared < 100:
            fill_rays(run, rng, patches[max(0, k - rng.randint(0, 4))], 1, GENTLE_KINDS)
            shared += 1
    run.meta_extra = [len(lines), 0, 0]
    return run


def run_flush():
    rng = random.Random(1005)
    run = Run("flush")
    lines = spread_lines(rng, 40, 0x0F1F0)
    patches = [random_patch(rng, line) for line in lines]
    rewritten = {}
    for patch in patches:
        block = encode_block(smooth_target(rng), rng.choice((3, 4, 5)), rng.choice((1, 2, 3)))
        rewritten[patch.line_address] = patch.with_block(block)
    memory2 = {line: p.block for line, p in rewritten.items()}
    records2 = []
    while len(run.rays) < 300:
        patch = rng.choice(patches)
        geometry = random_ray(rng, patch, rng.choice(GENTLE_KINDS))
        ray_value = model.ray_beat(len(run.rays), *geometry)
        reason2, second = check_ray(ray_value, rewritten[patch.line_address], memory2)
        if reason2 is not None:
            run.rejected["second image " + reason2] = run.rejected.get(
                "second image " + reason2, 0) + 1
            continue
        if run.try_add(geometry, patch) is not None:
            records2.append(second["record"])
    run.memory2 = memory2
    run.records2 = records2
    changed = sum(a != b for a, b in zip(run.records, records2))
    run.meta_extra = [changed, 0, 0]
    return run


def run_steplimit():
    rng = random.Random(1006)
    run = Run("steplimit")
    limit = 3
    lines = spread_lines(rng, 10, 0x57E90)
    patches = [random_patch(rng, line) for line in lines]
    for k in range(100):
        fill_rays(run, rng, patches[k % len(patches)], 1, ["skim", "over"],
                  require=lambda r: r["steps"] >= limit + 2)
    limited = 0
    for ray_id, (geometry, patch) in enumerate(run.rays):
        record, steps = model.run_ray(model.ray_beat(ray_id, *geometry), patch.beat,
                                      run.memory, step_limit=limit)
        limited += model.record_fields(record)["status"] == model.STATUS_STEP_LIMIT
    assert limited == len(run.rays)
    run.meta_extra = [limit, limited, 0]
    return run


def run_protocol():
    rng = random.Random(1008)
    run = Run("protocol")
    lines = spread_lines(rng, 6, 0x0B0B0)
    patches = [random_patch(rng, line) for line in lines]
    for k in range(50):
        fill_rays(run, rng, patches[k % len(patches)], 1, GENTLE_KINDS)
    beats = []
    bad = 0
    for ray_id, (geometry, patch) in enumerate(run.rays):
        ray_value = model.ray_beat(ray_id, *geometry)
        case = ray_id % 5
        if case == 1:
            # a triangle beat while a ray beat is expected
            beats.append(patches[(ray_id + 1) % len(patches)].beat)
            bad += 1
        if case == 3:
            # an unknown type while a ray beat is expected
            beats.append(ray_value & ~0xF | rng.choice((0, 3, 7, 15)))
            bad += 1
        beats.append(ray_value)
        if case == 2:
            # a second ray beat, with another id, while the triangle beat is expected
            stray = model.ray_beat(0xBAD0 + ray_id, *geometry)
            beats.append(stray)
            bad += 1
        if case == 4:
            # type 0 between the beats of a ray
            beats.append(patch.beat & ~0xF)
            bad += 1
        beats.append(patch.beat)
    run.custom_beats = beats
    run.meta_extra = [bad, 0, 0]
    return run


def run_reset():
    rng = random.Random(1009)
    run = Run("reset")
    lines = spread_lines(rng, 200, 0x4E5E0)
    patches = [random_patch(rng, line) for line in lines]
    for k in range(300):
        patch = patches[k] if k < 200 else rng.choice(patches)
        fill_rays(run, rng, patch, 1, GENTLE_KINDS)
    run.meta_extra = [len(lines), 0, 0]
    return run


def run_sametri():
    rng = random.Random(1010)
    run = Run("sametri")
    patch = rough_patch(rng, 0x5A3E1)
    fill_rays(run, rng, patch, 300, ROUGH_SURFACE_KINDS, make=rough_ray,
              require=lambda r: model.record_fields(r["record"])["hit"] == 1)
    return run


def run_evict():
    rng = random.Random(1011)
    run = Run("evict")
    base = 0x0E71C
    thrash = [random_patch(rng, base + 256 * k) for k in range(3)]
    others = [random_patch(rng, line) for line in spread_lines(rng, 12, 0x3D3D0)
              if set_of(line) != set_of(base)]
    for k in range(240):
        if k % 4 == 3:
            patch = rng.choice(others)
        else:
            patch = thrash[k % 3]
        fill_rays(run, rng, patch, 1, GENTLE_KINDS)
    run.meta_extra = [3, 0, 0]
    return run


# ---------------------------------------------------------------------------
# Special cases
# ---------------------------------------------------------------------------

def special_patches(rng):
    """A flat patch in the z = 0 plane (heights 3), and a bumpy one in the same frame."""
    p0, p1, p2 = (0.0, 0.0, 0.0), (1.0, 0.0, 0.0), (0.0, 1.0, 0.0)
    n = (0.0, 0.0, 1.0 / 256)
    flat = Patch(p0, p1, p2, n, 0x5EC00, flat_block(3))
    bumpy = Patch(p0, p1, p2, n, 0x5EC01,
                  encode_block(smooth_target(rng, base=500, amplitude=300), 4, 2))
    return flat, bumpy


def run_special():
    rng = random.Random(1012)
    run = Run("special")
    flat, bumpy = special_patches(rng)
    cases = []
    zero, negative_zero = 0x00000000, 0x80000000
    inf = model.FP_INF
    one = F(1.0)
    step = F(1.0 / 256)
    down = (zero, zero, F(-1.0 / 256))

    def ray(t_min, t_max, origin, direction):
        return (t_min, t_max, tuple(origin), tuple(direction))

    def add(name, geometry, patch, expect=None):
        reason, result = run.add_unchecked(geometry, patch)
        fields = model.record_fields(result["record"])
        if expect is not None:
            assert fields["status"] == expect, (name, fields)
        cases.append((name, reason, result, geometry, patch))

    above = (F(0.3), F(0.2), F(8.0 / 256))

    # bad rays
    add("NaN origin", ray(zero, inf, (model.FP_NAN, F(0.2), F(0.1)), down), flat, 2)
    add("infinite origin", ray(zero, inf, (F(0.3), 0xFF800000, F(0.1)), down), flat, 2)
    add("NaN direction", ray(zero, inf, above, (zero, model.FP_NAN, step)), flat, 2)
    add("infinite direction", ray(zero, inf, above, (zero, zero, 0xFF800000)), flat, 2)
    add("NaN t_min", ray(model.FP_NAN, inf, above, down), flat, 2)
    add("NaN t_max", ray(zero, model.FP_NAN, above, down), flat, 2)
    add("t_min < 0", ray(F(-1.0), inf, above, down), flat, 2)
    add("t_min > t_max", ray(F(6.0), F(5.0), above, down), flat, 2)
    add("zero direction", ray(zero, inf, above, (zero, negative_zero, zero)), flat, 2)
    add("subnormal direction reads as zero", ray(zero, inf, above, (1, 0x80000005, 3)), flat, 2)

    # degenerate triangles
    collinear = Patch((0.0, 0.0, 0.0), (1.0, 0.5, 0.25), (2.0, 1.0, 0.5), (0.0, 0.0, 1.0 / 256),
                      0x5EC02, flat.block)
    in_plane = Patch((0.0, 0.0, 0.0), (1.0, 0.0, 0.0), (0.0, 1.0, 0.0), (0.5, 0.5, 0.0),
                     0x5EC03, flat.block)
    add("p2 on the line p0-p1", ray(zero, inf, above, down), collinear, 3)
    add("n in the base plane", ray(zero, inf, above, down), in_plane, 3)

    # range
    add("huge origin overflows", ray(zero, inf, (F(3.0e38), F(3.0e38), F(3.0e38)),
                                     (F(1e-3), F(2e-3), F(-1.0))), flat, 4)
    add("offset overflows", ray(zero, inf, (F(1.0e30), F(0.2), F(0.1)),
                                (F(1.0e-12), F(0.0), F(-1.0))), flat, 4)

    # t_max extremes on thin (flat) leaves
    slanted = (F(0.01), F(0.015), F(-1.0 / 256))
    gentle = (F(0.0001), F(0.00015), F(-1.0 / 256))
    add("t_max = FLT_MAX on a flat patch", ray(zero, FLT_MAX, above, slanted), flat, 0)
    add("t_max = 1e4 on a flat patch", ray(zero, F(1.0e4), above, slanted), flat, 0)
    add("t_max = FLT_MAX on a bumpy patch",
        ray(zero, FLT_MAX, (F(0.3), F(0.2), F(1500.0 / 256)), gentle), bumpy, 0)
    add("t_max = 1e4 on a bumpy patch",
        ray(zero, F(1.0e4), (F(0.3), F(0.2), F(1500.0 / 256)), gentle), bumpy, 0)
    add("t_max just below the flat hit", ray(zero, F(4.9999995), above, down), flat, 0)
    add("t_max equal to the flat hit", ray(zero, F(5.0), above, down), flat, 0)

    # head-on, du = dv = 0: zero mask and side tests
    add("flat leaf hit exactly, du = dv = +0", ray(zero, inf, above, down), flat, 0)
    add("head-on, du = dv = -0", ray(zero, inf, above, (negative_zero, negative_zero,
                                                          F(-1.0 / 256))), flat, 0)
    add("head-on on grid line x = 4", ray(zero, inf, (F(0.5), F(0.3125), F(8.0 / 256)), down),
        flat, 0)
    add("head-on on grid vertex (2, 2), -0", ray(zero, inf, (F(0.25), F(0.25), F(8.0 / 256)),
                                                 (negative_zero, negative_zero,
                                                  F(-1.0 / 256))), flat, 0)
    add("head-on on s = 8", ray(zero, inf, (F(0.375), F(0.625), F(8.0 / 256)), down), flat, 0)
    add("head-on outside the triangle", ray(zero, inf, (F(0.75), F(0.5), F(8.0 / 256)), down),
        flat, 0)
    add("head-on below the surface, upward", ray(zero, inf, (F(0.3), F(0.2), F(1.0 / 256)),
                                                 (zero, zero, F(1.0 / 256))), flat, 0)
    add("head-on on a bumpy patch", ray(zero, inf, (F(0.31), F(0.22), F(2047.0 / 256)), down),
        bumpy, 0)
    add("t_min past the flat hit", ray(F(5.5), inf, above, down), flat, 0)

    # parallel to an edge: one of du, dv, ds zero
    high = (F(0.1), F(0.15), F(1500.0 / 256))
    add("du = 0 on a bumpy patch", ray(zero, inf, high, (zero, F(0.0003), F(-1.0 / 256))),
        bumpy, 0)
    add("dv = 0 on a bumpy patch", ray(zero, inf, high, (F(0.0003), zero, F(-1.0 / 256))),
        bumpy, 0)
    add("ds = 0 on a bumpy patch", ray(zero, inf, (F(0.31), F(0.2), F(1500.0 / 256)),
                                       (F(0.0001), F(-0.0001), F(-1.0 / 256))), bumpy, 0)
    add("ds = 0 on a grid line s = 4", ray(zero, inf, (F(0.25), F(0.25), F(8.0 / 256)),
                                           (F(0.01), F(-0.01), F(-1.0 / 256))), flat, 0)

    # parallel to the base plane: dh = 0
    heights = bumpy.heights.values()
    middle = (min(heights) + max(heights)) // 2 + 0.5
    add("dh = 0 through the bumps", ray(zero, inf, (F(-0.2), F(0.3), F(middle / 256)),
                                        (F(0.05), F(0.01), zero)), bumpy, 0)
    add("dh = 0 above every height", ray(zero, inf, (F(-0.2), F(0.3), F(2100.0 / 256)),
                                         (F(0.05), F(0.01), zero)), bumpy, 0)
    add("dh = 0 at a flat patch's height", ray(zero, inf, (F(-0.2), F(0.3), F(3.0 / 256)),
                                               (F(0.05), F(0.01), zero)), flat, 0)

    # v = 0 edge of a tilted base plane (e1.z < 0 < n.z, n.y = e1.y = 0), along it: cv.z
    # and rv.z are -0, the origin's y is -0 and dv is zero, so the hit's v reads +0 only
    # with the frame rows' diagonal zero of the sign against e1.z (set B), not n.z
    tilted = Patch((0.0, 0.0, 0.0), (1.0, 0.0, -0.25), (0.0, 1.0, 0.0), (-1.0 / 512, 0.0, 1.0 / 256),
                   flat.line_address, flat.block)
    start = tilted.world(2.5, 0.0, 8.0)
    add("along the edge v = 0 of a tilted patch, v = +0",
        ray(zero, inf, (F(start[0]), negative_zero, F(start[2])), (zero, negative_zero, F(-1.0 / 256))),
        tilted, 0)

    # in the flat patch's plane (dh = 0, at height 3), across the level-2 grid: two of its
    # level-2 steps keep all four children, so four leaves leave in one step (found by a
    # search of the model's walk over such rays)
    add("dh = 0 in the flat patch's plane, four leaves a step",
        ray(zero, inf, (0x3ea22beb, 0x3af74003, 0x3c400000), (0xbc9324ec, 0x3d3f20f3, zero)),
        flat, 0)

    # coarse bracket over a leaf that the ray does not pass over
    found = off_leaf_ray(rng, bumpy, run.memory)
    add("bracket covers a leaf the ray misses", found, bumpy, 0)

    # shared leaf edge
    edge_patch = bumpy
    a, b = (2, 1), (2, 2)
    x, y = 2.0, 1.5
    h = (edge_patch.heights[a] + edge_patch.heights[b]) / 2.0
    target = edge_patch.world(x, y, h)
    origin = vec_add(target, (0.3, -0.2, 1.5))
    add("grazes a shared leaf edge", ray(zero, inf, fp_vec(origin),
                                         fp_vec(vec_scale((-0.3, 0.2, -1.5), 0.5))),
        edge_patch, 0)

    # Empty interval at 0: t_min = +0 with t_max a negative zero or a negative subnormal,
    # which reads as -0. Both are legal because +0 > -0 is false. The rays from above would
    # hit the flat patch at t = 5, and the ray from the surface hits it at t = +0.
    subnormal = 0x80000001
    for name, t_max in (("t_max = -0 ahead of the flat hit", negative_zero),
                        ("t_max = -subnormal ahead of the flat hit", subnormal)):
        add(name, ray(zero, t_max, above, down), flat, 0)
        result = cases[-1][2]
        assert not model.record_fields(result["record"])["hit"] and result["steps"] == 1, name
    add("t_max = -0 from the surface, hit at t = 0",
        ray(zero, negative_zero, (F(0.3), F(0.1), F(3.0 / 256)), down), flat, 0)
    fields = model.record_fields(cases[-1][2]["record"])
    assert fields["hit"] and fields["t"] == zero, fields

    run.cases = cases
    return run


def off_leaf_ray(rng, patch, memory):
    """A ray whose coarse bracket keeps a leaf that its path does not pass over, where
    that leaf's plane is met nearer than the true hit: the secant unit must reject it."""
    fallback = None
    for _ in range(5000):
        x, y, h = surface_point(rng, patch, margin=0.0)
        geometry = aimed_ray(rng, patch, patch.world(x, y, h), rng.uniform(30, 85),
                             rng.uniform(300, 3000))
        ray_value = model.ray_beat(0, *geometry)
        log = []
        result = model.traverse(ray_value, patch.beat, memory, log=log)
        if result["setup"]["status"] != 0:
            continue
        row_b = model.row_b_fields(result["setup"]["row_b"])
        final = model.record_fields(result["record"])
        final_t = model.to_float(final["t"]) if final["hit"] else math.inf
        for entry in log:
            if entry[0] != "leaf":
                continue
            child, res = entry[1], entry[2]
            up, i, j, _ = model.node_geometry(3, child["path"])
            if passes_over(row_b, up, i, j):
                continue
            fallback = fallback or geometry
            nearer = (not model.is_zero(res["F1"]) and model.is_finite(res["t"])
                      and model.to_float(row_b["t_min"]) <= model.to_float(res["t"]) < final_t)
            if nearer:
                return geometry
    assert fallback is not None
    return fallback


# ---------------------------------------------------------------------------
# Runs for the replacement order, a busy flush and exact step counts
# ---------------------------------------------------------------------------

EVICT_ORDER = "ABACABCA"    # visits of the three lines of a set, one round each
STREAM_RAYS = 12            # rays of a stream on one cold line


def run_evict_ways():
    """Three lines in every set of every bank (768 lines, one triangle and block), visited
    in rounds: round r sends one ray to every set, on that set's line EVICT_ORDER[r], so that
    the way each fill replaces follows from the LRU rule. Ray id = 256 r + set. Then 80
    streams of STREAM_RAYS rays on one line of bank 0, which the bench flushes before each,
    so that the first ray misses while the rest arrive."""
    rng = random.Random(1013)
    run = Run("evict_ways")
    template = random_patch(rng, 0)
    admitted = lambda r: r["setup"]["status"] == model.STATUS_DONE and r["steps"] <= 3
    while True:
        geometry = random_ray(rng, template, "surface")
        reason, result = check_ray(model.ray_beat(0, *geometry), template, {0: template.block})
        if reason is None and admitted(result):
            break

    # one ray of the chosen geometry on a line: the template triangle with that line address
    def add_ray(line):
        patch = Patch(template.p0r, template.p1r, template.p2r, template.nr, line,
                      template.block)
        run.add_patch(patch)
        ray_value = model.ray_beat(len(run.rays), *geometry)
        result = model.traverse(ray_value, patch.beat, run.memory)
        run.rays.append((geometry, patch))
        run.records.append(result["record"])
        run.steps.append(result["steps"])
        run.leaves.append(result["leaves"])

    for letter in EVICT_ORDER:
        for bank_set in range(256):
            add_ray((0x0E70 + "ABC".index(letter)) << 8 | bank_set)

    # 16 streams in a row take every miss-table entry, once for each of five L1 latencies
    for _ in range(16 * 5 * STREAM_RAYS):
        add_ray(0x0F10 << 8)
    run.meta_extra = [len(EVICT_ORDER), 256, STREAM_RAYS]
    return run


STARVE_CONTESTED = 2        # rays on each contested line
STARVE_GROUP = 56           # pressure rays on one line, which miss and wake together
STARVE_SET = 0x55           # bank 1, set 0x15: the contested set
STARVE_TAG = 0x0C70         # tags of the three contested lines, 16 KB apart
STARVE_PRESSURE_SETS = (0x2C, 0xA2)   # two other sets, three pressure lines in each


def run_starve():
    """Forward progress on one cache set. Pressure: six groups of STARVE_GROUP rays of 5 to
    10 steps with a hit, each group on its own rough patch, the six lines three to a set in
    two other sets and sent in the order that makes every group's line cold again (S1a S2a
    S1b S2b S1c S2c); the rays of a group miss together, sleep on one miss entry and wake
    together, so that a woken context waits behind up to 63 others for an issue slot while
    every slot is busy. Ids 0 to 335. Then STARVE_CONTESTED rays on each of three rough
    patches whose lines lie 16 KB apart in one set (ids 336 to 341, lines A B C A B C), 5 to
    10 steps each. meta[5] = pressure rays, meta[6] = rays on the contested set, meta[7] = the step
    limit that the bench sets, above every ray's steps in the model."""
    rng = random.Random(1015)
    run = Run("starve")
    for k in range(6):
        line = (0x0A3E + k // 2) << 8 | STARVE_PRESSURE_SETS[k % 2]
        patch = rough_patch(rng, line)
        fill_rays(run, rng, patch, STARVE_GROUP, ROUGH_SURFACE_KINDS, make=rough_ray,
                  require=lambda r: 5 <= r["steps"] <= 10 and model.record_fields(r["record"])["hit"] == 1)
    contested = [rough_patch(rng, (STARVE_TAG + k) << 8 | STARVE_SET) for k in range(3)]
    victims = []
    for k in range(3):
        start = len(run.rays)
        fill_rays(run, rng, contested[k], STARVE_CONTESTED, ROUGH_SURFACE_KINDS, make=rough_ray,
                  require=lambda r: 5 <= r["steps"] <= 10)
        victims.append(run.rays[start:])
        del run.rays[start:]
        records, steps, leaves = (run.records[start:], run.steps[start:], run.leaves[start:])
        del run.records[start:], run.steps[start:], run.leaves[start:]
        victims[-1] = list(zip(victims[-1], records, steps, leaves))
    # interleave: A B C A B C, each ray beat given its new id
    for index in range(STARVE_CONTESTED):
        for k in range(3):
            (geometry, patch), record, steps, leaves = victims[k][index]
            ray_value = model.ray_beat(len(run.rays), *geometry)
            reason, result = check_ray(ray_value, patch, run.memory)
            assert result["record"] & ~0xFFFF == record & ~0xFFFF
            run.rays.append((geometry, patch))
            run.records.append(result["record"])
            run.steps.append(result["steps"])
            run.leaves.append(result["leaves"])
    run.meta_extra = [6 * STARVE_GROUP, 3 * STARVE_CONTESTED, 16]
    return run


def run_flush_busy():
    """Long walks on eight rough patches, so that many rays are in the block at the flush:
    300 rays of at least six steps with a hit, whose records hold in both images, in groups
    of 25 on one triangle, so that setup takes a ray every 5 cycles."""
    rng = random.Random(1014)
    run = Run("flush_busy")
    patches = [rough_patch(rng, line) for line in spread_lines(rng, 8, 0x0F2F0)]
    rewritten = {}
    for patch in patches:
        base = smooth_target(rng, rng.uniform(*ROUGH_MEAN), rng.uniform(*ROUGH_AMPLITUDE),
                             ROUGH_FREQUENCIES)
        block = rough_block(rng, base, rng.choice(ROUGH_E2), rng.choice(ROUGH_E3))
        rewritten[patch.line_address] = patch.with_block(block)
    memory2 = {line: p.block for line, p in rewritten.items()}
    long_walk = lambda r: r["steps"] >= 6 and model.record_fields(r["record"])["hit"] == 1
    records2 = []
    while len(run.rays) < 300:
        patch = patches[len(run.rays) // 25 % len(patches)]
        geometry = rough_ray(rng, patch, rng.choice(ROUGH_SURFACE_KINDS))
        ray_value = model.ray_beat(len(run.rays), *geometry)
        reason2, second = check_ray(ray_value, rewritten[patch.line_address], memory2)
        if reason2 is not None:
            run.rejected["second image " + reason2] = run.rejected.get(
                "second image " + reason2, 0) + 1
            continue
        if run.try_add(geometry, patch, long_walk) is not None:
            records2.append(second["record"])
    run.memory2 = memory2
    run.records2 = records2
    changed = sum(a != b for a, b in zip(run.records, records2))
    run.meta_extra = [changed, 0, 0]
    return run


def bound_margin(log):
    """Smallest distance in fixed-point steps from the culling bound up to the start of a
    child that the bound alone culls, over a traversal's log."""
    margin = None
    for entry in log:
        if entry[0] != "step":
            continue
        detail = entry[2]
        for child in detail["children"]:
            sides = all(b.get("side", True) for b in child["bounds"].values())
            if sides and child["start"] > detail["t_best"]:
                far = min(b["far"] for b in child["bounds"].values() if "far" in b)
                if child["start"] <= far:
                    gap = child["start"] - detail["t_best"]
                    margin = gap if margin is None else min(margin, gap)
    return margin


def tie_product(a, b):
    """Whether fmul(a, b) is an exact tie of FP32 rounding that rounds to even, down."""
    if model.is_zero(a) or model.is_zero(b) or not model.is_finite(a) or not model.is_finite(b):
        return False
    product = ((a & 0x7FFFFF) | 0x800000) * ((b & 0x7FFFFF) | 0x800000)
    drop = product.bit_length() - 24
    return (product & ((1 << drop) - 1)) == 1 << (drop - 1) and (product >> drop) & 1 == 0


def late_start_record(ray_value, triangle_value, memory):
    """Record of a sequential walk in which the third-nearest survivor of each step, when it
    is child 1 and is pushed, starts with bit 10 of its fixed-point start set."""
    detail = model.setup_detail(ray_value, triangle_value)
    row_a = detail["row_a"]
    row_b = model.row_b_fields(detail["row_b"])
    exponent = detail["E"]
    line = memory[detail["frame"]["line"]]
    leaf_base = dict(ou=row_b["ou"], ov=row_b["ov"], oh=row_b["oh"], du=row_b["du"],
                     dv=row_b["dv"], dh=row_b["dh"], t_min=row_b["t_min"])
    has_hit = False
    t_best = row_b["t_max"]
    best = (0, 0, 0, 0)
    stack = []
    node = dict(root=True, level=0, path=0, heights=(0, 0, 0),
                t_near=model.fixed_from_fp(row_b["t_min"], exponent, 0, model.T_W))
    while True:
        bound = model.fixed_from_fp(t_best, exponent, 1, model.T_W)
        detail_step = model.step_detail(row_a, line, node, bound)
        pushes = []
        for rank, child in enumerate(detail_step["survivors"]):
            if child["level"] < 3:
                late = 1 << 10 if rank == 2 and child["child"] == 1 else 0
                pushes.append((child, child["start"] | late))
                continue
            result = model.secant_detail(dict(leaf_base, path=child["path"],
                                              heights=child["heights"]))
            if result["hit"] and model.takes_hit(has_hit, t_best, best[0], result["t"],
                                                 child["path"]):
                has_hit = True
                t_best = result["t"]
                best = (child["path"], result["t"], result["u"], result["v"])
        for child, start in reversed(pushes):
            stack.append(dict(root=False, level=child["level"], path=child["path"],
                              heights=child["heights"],
                              t_near=model.stack_decode(model.stack_encode(start))))
        if not stack:
            break
        node = stack.pop()
    return model.record(detail["ray"]["id"], has_hit, model.STATUS_DONE, *best)


def tie_up_record(ray_value, triangle_value, memory):
    """Record of the ray when every exact tie in ru.x * d.x, ru.x * w.x, ru.z * d.z and
    ru.z * w.z rounds away from zero instead of to even."""
    frame, dot = model.frame, model._dot

    class Row(tuple):
        pass

    def tie_up(a, b):
        product = model.fmul(a, b)
        if tie_product(a, b) and model.is_finite(product) and not model.is_zero(product):
            product += 1
        return product

    def frame_marked(triangle):
        result = frame(triangle)
        result["ru"] = Row(result["ru"])
        return result

    def dot_tied(r, x):
        if isinstance(r, Row):
            return model.fadd(model.fadd(tie_up(r[0], x[0]), model.fmul(r[1], x[1])),
                              tie_up(r[2], x[2]))
        return dot(r, x)

    model.frame, model._dot = frame_marked, dot_tied
    try:
        return model.traverse(ray_value, triangle_value, memory)["record"]
    finally:
        model.frame, model._dot = frame, dot


def run_special_exact():
    """The special cases, then cases at the edges of the arithmetic:

    * close rays whose t_max culls a child by at most 2^13 fixed-point steps, without a hit;
    * far grazing rays whose record changes when the third-nearest pushed node (child 1)
      starts 2^10 fixed-point steps later: node intervals with no slack;
    * rays whose ru.x * d.x or ru.z * d.z is an exact FP32 tie that decides the record;
    * head-on rays upward through a flat patch with t_max one step before its plane;
    * triangles with an infinite or NaN vertex component.

    Every ray without a hit takes exactly the model's steps (its t_best never changes), so
    the run writes the steps of each ray as well."""
    run = run_special()
    run.name = "special_exact"
    rng = random.Random(1015)

    # t_max just short of a child, no hit
    patches = [random_patch(rng, 0x61100 + k) for k in range(4)]
    for patch in patches:
        run.add_patch(patch)
    added = 0
    while added < 12:
        patch = rng.choice(patches)
        x, y, h = surface_point(rng, patch)
        geometry = aimed_ray(rng, patch, patch.world(x, y, h), rng.uniform(0, 60),
                             rng.uniform(0.03, 0.3), "near")
        log = []
        result = model.traverse(model.ray_beat(0, *geometry), patch.beat, run.memory, log=log)
        if result["setup"]["status"] != model.STATUS_DONE:
            continue
        if model.record_fields(result["record"])["hit"]:
            continue
        margin = bound_margin(log)
        if margin is not None and margin <= 1 << 13 and run.try_add(geometry, patch):
            added += 1

    # far grazing rays whose record changes with a pushed start 2^10 steps later
    added = 0
    while added < 6:
        patch = rng.choice(patches)
        x, y, h = surface_point(rng, patch)
        geometry = aimed_ray(rng, patch, patch.world(x, y, h), rng.uniform(80, 89),
                             rng.uniform(150, 6000))
        ray_value = model.ray_beat(0, *geometry)
        result = model.traverse(ray_value, patch.beat, run.memory)
        if result["setup"]["status"] != model.STATUS_DONE:
            continue
        if (late_start_record(ray_value, patch.beat, run.memory) != result["record"]
                and run.try_add(geometry, patch) is not None):
            added += 1

    # exact ties in the local direction's products, where the tie decides the record
    added = 0
    while added < 6:
        patch = rng.choice(patches)
        ru = model.frame(patch.beat)["ru"]
        t_min, t_max, origin, direction = random_ray(rng, patch, "surface")
        component = rng.choice((0, 2))
        exponent = direction[component] & 0xFF800000
        for significand in range(0x800000, 0x1000000, 0x40000):
            tied = list(direction)
            tied[component] = exponent | (significand & 0x7FFFFF)
            if tie_product(ru[component], tied[component]):
                geometry = (t_min, t_max, origin, tuple(tied))
                ray_value = model.ray_beat(0, *geometry)
                record = model.traverse(ray_value, patch.beat, run.memory)["record"]
                if (tie_up_record(ray_value, patch.beat, run.memory) != record
                        and run.try_add(geometry, patch) is not None):
                    added += 1
                break

    # flat patch: upward head-on rays with t_max one fixed-point step before the plane
    flat, _ = special_patches(random.Random(1012))
    zero = 0x00000000
    up = (zero, zero, F(1.0 / 256))
    for x, y, below, before in ((0.3, 0.2, 1, 1), (0.55, 0.1, 2, 1), (0.1, 0.6, 1, 2)):
        heights_to_go = 3 - below
        t_max = F((heights_to_go * 4096 - before) / 4096.0)
        run.add_unchecked((zero, t_max, (F(x), F(y), F(below / 256.0)), up), flat)

    # non-finite vertex: degenerate, with the value in each component of p0, so that
    # w = o - p0 meets it in each of its three subtractions
    for axis in range(3):
        for bad in (model.FP_INF, 0xFF800000, model.FP_NAN):
            p0 = [0, 0, 0]
            p0[axis] = bad
            patch = Patch((0.0, 0.0, 0.0), (1.0, 0.0, 0.0), (0.0, 1.0, 0.0),
                          (0.0, 0.0, 1.0 / 256), 0x5EC04, flat.block)
            patch.beat = model.triangle_beat(tuple(p0), patch.p1, patch.p2, patch.n, 0x5EC04)
            reason, result = run.add_unchecked((zero, model.FP_INF,
                                                (F(0.3), F(0.2), F(8.0 / 256)),
                                                (zero, zero, F(-1.0 / 256))), patch)
            assert model.record_fields(result["record"])["status"] == model.STATUS_DEGENERATE
    run.meta_extra = [0, 0, 0]
    return run


# ---------------------------------------------------------------------------
# Setup queue and frame units
# ---------------------------------------------------------------------------

FRAMES_LINES = 8            # blocks that the run's triangles share
FRAMES_POOL = 88            # rays of a case d pool, more than the contexts and the queue hold
FRAMES_HELD_RUNS = 36       # runs of 3 in each case e pool
FRAMES_HELD_GOOD = 24       # its first runs, all on good triangles
FRAMES_TAKEN = 48           # case h pool: contexts 0 to 47
FRAMES_WAITING = 5          # case h rays that wait in setup, as many as its rows and output hold


def run_frames():
    """Rays for the setup queue and its frame units in eight cases, a to h. Word k of
    frames.group.hex gives ray k's case (0 to 7) in bits [15:8] and its group within the
    case in bits [7:0]. Almost every run of rays is on a new triangle, and the triangles
    share eight blocks so that the walks hit the cache.

    a: runs of 2 (group 0), then runs of 1 (group 1)
    b: one ray each on A B A B ..., then C D C A, then E E' E, where E' differs from E in
       its line only
    c: runs of 2 on good and degenerate triangles (det zero, or an infinite vertex), with
       a bad ray in one good and one degenerate run; runs of 2 on six triangles whose det's
       reciprocal rounds up; degenerate triangles whose only non-finite row is ru.y
    d: two rounds of a pool (group 2r: 88 rays on one triangle, then 22 runs of 4) and
       four rays on a new triangle (group 2r + 1)
    e: three rounds (group r) of r rays on one triangle and 36 runs of 3, of which the
       last twelve alternate between good and degenerate triangles
    f, g: runs of 2
    h: a pool of 48 rays in runs of 4 (group 0), then 5 rays on one triangle (group 1)
    """
    rng = random.Random(1016)
    run = Run("frames")
    lines = spread_lines(rng, FRAMES_LINES, 0x7F3A0)
    blocks = [encode_block(smooth_target(rng), rng.choice((3, 4, 5)), rng.choice((1, 2, 3)))
              for _ in lines]
    run.groups = []
    made = [0]

    def next_line():
        k = made[0] % FRAMES_LINES
        made[0] += 1
        return lines[k], blocks[k]

    def good():
        line, block = next_line()
        return random_patch(rng, line, block=block)

    def collinear():
        # p2 - p0 = 2 (p1 - p0) exactly in FP32, so det is zero
        line, block = next_line()
        p0 = (float(made[0]), float(2 * made[0]), float(-made[0]))
        return Patch(p0, vec_add(p0, (1.0, 0.5, 0.25)), vec_add(p0, (2.0, 1.0, 0.5)),
                     (0.0, 0.0, 1.0 / 256), line, block)

    def in_plane():
        line, block = next_line()
        p0 = (float(made[0]), 0.5, -float(made[0]))
        return Patch(p0, vec_add(p0, (1.0, 0.0, 0.0)), vec_add(p0, (0.0, 1.0, 0.0)),
                     (0.5, 0.5, 0.0), line, block)

    def infinite_vertex():
        patch = good()
        p0 = list(patch.p0)
        p0[rng.randrange(3)] = rng.choice((model.FP_INF, 0xFF800000))
        patch.beat = model.triangle_beat(tuple(p0), patch.p1, patch.p2, patch.n,
                                         patch.line_address)
        return patch

    def add(patch, count, phase, group=0):
        fill_rays(run, rng, patch, count, GENTLE_KINDS)
        run.groups += [phase << 8 | group] * count

    def add_kept(patch, geometry, status, phase, group=0):
        _, result = run.add_unchecked(geometry, patch)
        assert model.record_fields(result["record"])["status"] == status
        run.groups.append(phase << 8 | group)

    def add_degenerate(patch, count, phase, group=0):
        for _ in range(count):
            add_kept(patch, random_ray(rng, patch, "surface"), model.STATUS_DEGENERATE,
                     phase, group)

    def add_bad(patch, phase):
        t_min, t_max, origin, direction = random_ray(rng, patch, "surface")
        add_kept(patch, (t_min, t_max, (model.FP_NAN,) + origin[1:], direction),
                 model.STATUS_BAD_RAY, phase)

    # a: new triangles back to back
    for _ in range(20):
        add(good(), 2, 0, 0)
    for _ in range(20):
        add(good(), 1, 0, 1)

    # b: alternating triangles, an older triangle again, one frame on two lines
    first, second = good(), good()
    for k in range(12):
        add(first if k % 2 == 0 else second, 1, 1)
    third, fourth = good(), good()
    for patch in (third, fourth, third, first):
        add(patch, 1, 1)
    same = good()
    index = lines.index(same.line_address)
    moved = Patch(same.p0r, same.p1r, same.p2r, same.nr, lines[(index + 1) % FRAMES_LINES],
                  blocks[(index + 1) % FRAMES_LINES])
    assert (same.beat ^ moved.beat) >> 448 and (same.beat ^ moved.beat) & ((1 << 448) - 1) == 0
    for patch in (same, moved, same):
        add(patch, 1, 1)

    # c: degenerate frames between good ones, a bad ray in a good and a degenerate run
    add(good(), 2, 2)
    patch = collinear()
    add_degenerate(patch, 1, 2)
    add_bad(patch, 2)
    for shape in (infinite_vertex, in_plane, infinite_vertex):
        patch = good()
        if shape is in_plane:
            add_bad(patch, 2)
            add(patch, 1, 2)
        else:
            add(patch, 2, 2)
        add_degenerate(shape(), 2, 2)

    # det of six reciprocals that round up by one unit in the last place; each patch's
    # det is its p1.x over 256, so ru.x carries that rounding into the record
    for fraction in (6948, 13673, 91312, 119386, 330400, 591786):
        line, block = next_line()
        a = model.to_float(0x3F800000 | fraction)
        add(Patch((0.0, 0.0, 0.0), (a, 0.0, 0.0), (0.0, 1.0, 0.0), (0.0, 0.0, 1.0 / 256),
                  line, block), 2, 2)

    # det finite and not zero, ru.y past the largest float and rh.z zero, so that only the
    # rows' finite test finds the frame degenerate; one ray each, good runs between
    for ny in (-1e-37, -2e-37, -1e-37, -2e-37):
        line, block = next_line()
        add_degenerate(Patch((0.0, 0.0, 0.0), (1.0, 0.0, 0.0), (0.0, 0.0, 1.0),
                             (100.0, ny, 0.0), line, block), 1, 2)
        add(good(), 1, 2)
    add(good(), 2, 2)

    # d: a pool that fills every context and the queue, then a new triangle
    add(good(), FRAMES_POOL, 3, 0)
    add(good(), 4, 3, 1)
    for _ in range(FRAMES_POOL // 4):
        add(good(), 4, 3, 2)
    add(good(), 4, 3, 3)

    # e: runs of 3 behind a lead-in of 0, 1 or 2 rays, which moves the link's stop against
    # the runs. Degenerate runs come only once the good ones can fill every context: a
    # degenerate ray at the head waits for the held hit link and would stop the link with
    # the contexts still free.
    for lead in range(3):
        if lead:
            add(good(), lead, 4, lead)
        for k in range(FRAMES_HELD_RUNS):
            if k >= FRAMES_HELD_GOOD and k % 2 == 1:
                add_degenerate(collinear() if k % 4 == 1 else infinite_vertex(), 3, 4, lead)
            else:
                add(good(), 3, 4, lead)

    # f, g: runs of 2, for the reset and the flush
    for phase in (5, 6):
        for _ in range(24):
            add(good(), 2, phase)

    # h: every pool ray must reach a lane and read a line, so that it holds its context
    # while the L1 is held
    pool_first = len(run.rays)
    for _ in range(FRAMES_TAKEN // 4):
        add(good(), 4, 7, 0)
    add(good(), FRAMES_WAITING, 7, 1)
    for record, steps in zip(run.records[pool_first:], run.steps[pool_first:]):
        assert model.record_fields(record)["status"] == model.STATUS_DONE and steps > 0

    assert len(run.groups) == len(run.rays)
    run.meta_extra = [8, 0, 0]
    return run


# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

def write_lines(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write("%0*x\n" % (digits, word))


def memory_words(memory):
    return [line << 512 | memory[line] for line in sorted(memory)]


def write_run(run):
    beats = getattr(run, "custom_beats", None) or run.beats()
    base = os.path.join(OUT, run.name)
    write_lines(base + ".req.hex", beats, 128)
    write_lines(base + ".mem.hex", memory_words(run.memory), 137)
    write_lines(base + ".exp.hex", run.records, 32)
    meta = [len(beats), len(run.rays), len(run.memory), sum(run.steps), sum(run.leaves)]
    meta += run.meta_extra
    write_lines(base + ".meta.hex", meta, 8)
    if hasattr(run, "memory2"):
        write_lines(base + ".mem2.hex", memory_words(run.memory2), 137)
        write_lines(base + ".exp2.hex", run.records2, 32)
    if run.name in STEP_FILES:
        write_lines(base + ".steps.hex", run.steps, 8)
    if hasattr(run, "groups"):
        write_lines(base + ".group.hex", run.groups, 8)


def summary(run):
    rays = len(run.rays)
    statuses = {}
    for r in run.records:
        status = model.record_fields(r)["status"]
        statuses[status] = statuses.get(status, 0) + 1
    return ("%-10s rays %4d  lines %3d  hits %4d  steps/ray %.2f  leaves/ray %.2f  "
            "max steps %2d  statuses %s  rejected %s"
            % (run.name, rays, len(run.memory), run.hits(), sum(run.steps) / rays,
               sum(run.leaves) / rays, max(run.steps), statuses, run.rejected))


def relief(run):
    """Peak-to-peak displacement of each patch of a run, in mean edge lengths, sorted."""
    spans = []
    for patch in {patch.line_address: patch for _, patch in run.rays}.values():
        heights = patch.heights.values()
        side = tuple(a - b for a, b in zip(patch.e1, patch.e2))
        edge = (vec_norm(patch.e1) + vec_norm(patch.e2) + vec_norm(side)) / 3.0
        spans.append((max(heights) - min(heights)) * vec_norm(patch.nr) / edge)
    return sorted(spans)


def report_special(run):
    for name, reason, result, geometry, patch in run.cases:
        fields = model.record_fields(result["record"])
        line = run.memory[patch.line_address]
        ray_value = model.ray_beat(0, *geometry)
        exact = exact_check.compare(ray_value, patch.beat, line, result["record"])
        print("  %-40s status %d hit %d steps %2d filter %-10s | %s"
              % (name, fields["status"], fields["hit"], result["steps"], reason or "pass",
                 exact if fields["status"] == 0 else "-"))


RUNS = dict(workload=run_workload, single=run_single, steady=run_steady, misses=run_misses,
            flush=run_flush, steplimit=run_steplimit, special=run_special,
            protocol=run_protocol, reset=run_reset, sametri=run_sametri, evict=run_evict,
            evict_ways=run_evict_ways, flush_busy=run_flush_busy, starve=run_starve,
            special_exact=run_special_exact, frames=run_frames)

# runs that also write each ray's model steps (NAME.steps.hex)
STEP_FILES = ("special_exact", "frames")


def main(names):
    os.makedirs(OUT, exist_ok=True)
    for name in names or list(RUNS):
        run = RUNS[name]()
        write_run(run)
        print(summary(run))
        if name == "workload":
            print("  S: %.3f steps per ray, %.3f leaves per ray (sequential model, %d rays)"
                  % (sum(run.steps) / len(run.rays), sum(run.leaves) / len(run.rays),
                     len(run.rays)))
        if name in ("workload", "steady", "sametri"):
            spans = relief(run)
            print("  relief: %.2f to %.2f edge lengths peak to peak, median %.2f (%d patches)"
                  % (spans[0], spans[-1], spans[len(spans) // 2], len(spans)))
        if name == "special":
            report_special(run)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
