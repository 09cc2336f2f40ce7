"""Writes the frame units' vectors, build/frames/frames.hex, from the model's frame().

One hex word a line, 193 digits (772 bits). Line 0 is the header: {cases, rotation}
in bits [63:32] and [31:0], the number of cases and how many of them (the first)
the bench starts back to back into the registers in rotation. Each further line is
one case: {3'b0, degenerate, p0 (96 bits), rows (288 bits), triangle (384 bits)},
with the triangle as the start port takes it ({n, p2, p1, p0}, the triangle beat's
bits [447:64]) and the rows in the port's order (ru.x at the low word to rh.z).

Cases: random triangles of three kinds (world-sized, exponents spread over the
whole range, raw bit patterns), the 24 triangles of the reference workload
(model/gen_vectors.py, run workload), and degenerate or edge ones: collinear
vertices, zero edges, n in the plane (det exactly 0), n zero, infinite, NaN and
subnormal coordinates in every word, differences that are subnormal, dets whose
reciprocal makes row elements overflow, dets in and just above the subnormal
range, dets whose reciprocal flushes to zero, and infinite dets. The list is
shuffled with a fixed seed, so each part of the bench sees every kind.
Run from the repository root: python3 tests/setup/frames_vectors.py
"""
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
import dmt_model as m  # noqa: E402
import gen_vectors as gv  # noqa: E402

RANDOM = 2400       # random triangles
ROTATION = 1000     # cases started back to back in rotation
OUT = os.path.join(ROOT, "build", "frames")

F = m.from_float
INF, NINF, NAN = 0x7F800000, 0xFF800000, 0x7FC00000
SPECIALS = [INF, NINF, NAN, 0x7F800001, 0xFFFFFFFF, 0x00000001, 0x807FFFFF, 0x80000000, 0x00000000]


def vec(values):
    return tuple(F(v) for v in values)


def world_triangle(rng):
    """A triangle of world size with n near its normal, as the setup vectors make."""
    p0 = [rng.uniform(-100, 100) for _ in range(3)]
    e1 = [rng.uniform(-8, 8) for _ in range(3)]
    e2 = [rng.uniform(-8, 8) for _ in range(3)]
    normal = [e1[1] * e2[2] - e1[2] * e2[1], e1[2] * e2[0] - e1[0] * e2[2], e1[0] * e2[1] - e1[1] * e2[0]]
    size = max(1e-9, sum(c * c for c in normal) ** 0.5)
    step = rng.choice([1e-4, 0.001, 0.05, 1.0])
    n = [c / size * step + rng.uniform(-0.3, 0.3) * step for c in normal]
    return vec(p0), vec([a + b for a, b in zip(p0, e1)]), vec([a + b for a, b in zip(p0, e2)]), vec(n)


def spread_word(rng, low=-70, high=70):
    sign = rng.getrandbits(1) << 31
    return sign | (rng.randint(127 + low, 127 + high) << 23) | rng.getrandbits(23)


def spread_triangle(rng):
    """Coordinates with exponents over a wide range: rounding, overflow and underflow."""
    pick = rng.random()
    low, high = (-70, 70) if pick < 0.6 else (-126, 127)
    return tuple(tuple(spread_word(rng, low, high) for _ in range(3)) for _ in range(4))


def raw_triangle(rng):
    return tuple(tuple(rng.getrandbits(32) for _ in range(3)) for _ in range(4))


def random_triangle(rng):
    pick = rng.random()
    if pick < 0.6:
        return world_triangle(rng)
    if pick < 0.85:
        return spread_triangle(rng)
    return raw_triangle(rng)


def workload_triangles():
    """The 24 triangles of the reference workload: the start of gen_vectors.run_workload."""
    rng = random.Random(1001)
    lines = gv.spread_lines(rng, 24, 0x12340)
    patches = [gv.rough_patch(rng, line) for line in lines]
    return [(p.p0, p.p1, p.p2, p.n) for p in patches]


def axis_frame(a, b, c, tilt=(0.0, 0.0)):
    """p0 = 0, e1 = (a, 0, 0), e2 = (0, b, 0), n = (tilt, c): det = a b c exactly
    for powers of two, and ru.z = -tilt.x / c, rv.z = -tilt.y / c."""
    return (vec([0, 0, 0]), vec([a, 0, 0]), vec([0, b, 0]), vec([tilt[0], tilt[1], c]))


def degenerate_triangles(rng):
    cases = []
    base = (vec([1.5, -2.25, 3.0]), vec([4.0, -1.0, 2.5]), vec([0.5, 1.75, 3.5]), vec([0.01, 0.02, 0.5]))

    # collinear vertices, exactly and nearly
    for _ in range(6):
        p0 = [rng.randint(-8, 8) for _ in range(3)]
        d = [rng.randint(-4, 4) for _ in range(3)]
        k = rng.choice([2, -1, 3, 0.5])
        n = [rng.randint(-3, 3) for _ in range(3)]
        cases.append((vec(p0), vec([a + b for a, b in zip(p0, d)]), vec([a + k * b for a, b in zip(p0, d)]), vec(n)))
    for _ in range(4):
        p0 = [rng.uniform(-10, 10) for _ in range(3)]
        d = [rng.uniform(-4, 4) for _ in range(3)]
        cases.append((vec(p0), vec([a + b for a, b in zip(p0, d)]), vec([a + 2.0 * b for a, b in zip(p0, d)]),
                      vec([0.0, 0.01, 0.02])))

    # zero edges: p1 = p0, p2 = p0, all three equal
    p0, p1, p2, n = base
    cases += [(p0, p0, p2, n), (p0, p1, p0, n), (p0, p0, p0, n), (p1, p1, p1, n)]

    # n in the plane: det exactly zero; n zero; n = +-0 mixed
    cases.append((vec([0, 0, 0]), vec([1, 0, 0]), vec([0, 1, 0]), vec([0.5, 0.5, 0])))
    cases.append((vec([1, 2, 3]), vec([3, 2, 3]), vec([1, 5, 3]), vec([2, -7, 0])))
    cases.append((vec([1, 2, 3]), vec([2, 4, 3]), vec([0, 3, 5]), vec([1, 2, 0])))   # n = e1
    cases.append((vec([1, 2, 3]), vec([2, 4, 3]), vec([0, 3, 5]), vec([0, 3, 2])))   # n = e1 + e2
    cases.append((p0, p1, p2, (0, 0, 0)))
    cases.append((p0, p1, p2, (0x80000000, 0, 0x80000000)))

    # infinite, NaN and subnormal coordinates in every word
    for special in SPECIALS:
        for vertex in range(4):
            for k in range(3):
                tri = [list(v) for v in base]
                tri[vertex][k] = special
                cases.append(tuple(tuple(v) for v in tri))

    # differences that are subnormal: they read as zero
    tiny = 0x00800000                       # 2^-126
    cases.append(((tiny, 0, 0), (tiny + 1, F(1.0), 0), (0, 0, F(1.0)), vec([0, 0, 1])))
    cases.append(((tiny, tiny, 0), (tiny + 3, F(1.0), 0), (0x80800000, F(2.0), F(1.0)), vec([0.5, 0, 1])))
    cases.append(((0x00C00000, 0, 0), (0x00800000, F(1.0), 0), (0, F(-1.0), F(1.0)), vec([0, 0, 1])))
    cases.append(((F(1.0), tiny, F(2.0)), (F(2.0), 0x00FFFFFF, F(2.0)), (F(1.0), tiny, F(3.0)), vec([0, 1, 0])))
    for _ in range(6):
        words = [rng.randint(1, 8) << 23 | rng.getrandbits(23) for _ in range(12)]
        cases.append((tuple(words[0:3]), tuple(w ^ rng.getrandbits(4) for w in words[0:3]),
                      tuple(words[6:9]), tuple(words[9:12])))

    # dets near the bottom of the range: zero after the flush, or a reciprocal
    # so large that row elements overflow
    cases.append(axis_frame(2.0 ** -60, 2.0 ** -60, 2.0 ** -10))          # det 2^-130: zero
    cases.append(axis_frame(2.0 ** -60, 2.0 ** -60, 2.0 ** -6))           # det 2^-126
    cases.append(axis_frame(2.0 ** -60, 2.0 ** -60, 2.0 ** -6 * 1.5))
    cases.append(axis_frame(1.0, 1.0, 2.0 ** -120, (2.0 ** 20, 0.0)))     # ru.z = -2^140
    cases.append(axis_frame(1.0, 1.0, 2.0 ** -120, (0.0, 2.0 ** 7)))      # rv.z = -2^127
    cases.append(axis_frame(1.0, 1.0, 2.0 ** -120, (0.0, 2.0 ** 8)))      # rv.z = -2^128
    cases.append(axis_frame(1.0, 1.0, 2.0 ** -126 * 1.25, (3.0, 0.0)))
    cases.append(axis_frame(1.0, 1.0, -(2.0 ** -100), (-(2.0 ** 30), 2.0 ** 29)))
    for _ in range(10):
        c = rng.uniform(1.0, 2.0) * 2.0 ** rng.randint(-127, -100)
        tilt = (rng.uniform(-1, 1) * 2.0 ** rng.randint(0, 30), rng.uniform(-1, 1) * 2.0 ** rng.randint(0, 30))
        cases.append(axis_frame(rng.uniform(0.5, 2), rng.uniform(0.5, 2), c, tilt))

    # dets at the top: the reciprocal flushes to zero, or det overflows
    cases.append(axis_frame(2.0 ** 60, 2.0 ** 60, 2.0 ** 7))              # det 2^127: inv 2^-127 -> 0
    cases.append(axis_frame(2.0 ** 60, 2.0 ** 60, 2.0 ** 6))              # det 2^126
    cases.append(axis_frame(2.0 ** 60, 2.0 ** 60, 2.0 ** 6 * 1.75))
    cases.append(axis_frame(2.0 ** 70, 2.0 ** 70, 1.0))                   # det overflows
    cases.append((vec([0, 0, 0]), vec([3e38, 0, 0]), vec([0, 3e38, 0]), vec([0, 0, 3e38])))
    cases.append((vec([-3e38, 0, 0]), vec([3e38, 0, 0]), vec([0, 1, 0]), vec([0, 0, 1])))   # e1.x overflows
    cases.append((vec([0, 0, 0]), vec([1e-20, 0, 0]), vec([0, 1e-20, 0]), vec([0, 0, 1e-20])))
    return cases


def line(triangle):
    p0, p1, p2, n = triangle
    beat = m.triangle_beat(p0, p1, p2, n, line=0)
    frame = m.frame(beat)
    words = list(frame["ru"]) + list(frame["rv"]) + list(frame["rh"])
    rows = 0
    for index, word in enumerate(words):
        rows |= word << (32 * index)
    origin = frame["p0"][0] | frame["p0"][1] << 32 | frame["p0"][2] << 64
    start = (beat >> 64) & ((1 << 384) - 1)
    value = int(frame["degenerate"]) << 768 | origin << 672 | rows << 384 | start
    return value, frame["degenerate"]


def main():
    rng = random.Random(20260611)
    workload = workload_triangles()
    special = degenerate_triangles(rng)
    cases = workload + special + [random_triangle(rng) for _ in range(RANDOM)]
    order = list(range(len(cases)))
    rng.shuffle(order)
    os.makedirs(OUT, exist_ok=True)
    degenerate = 0
    with open(os.path.join(OUT, "frames.hex"), "w") as out:
        out.write("%0193x\n" % (len(cases) << 32 | ROTATION))
        for index in order:
            value, flag = line(cases[index])
            degenerate += flag
            out.write("%0193x\n" % value)
    print("frames: %d cases (%d workload, %d edge, %d random), %d degenerate, first %d in rotation"
          % (len(cases), len(workload), len(special), RANDOM, degenerate, ROTATION))


if __name__ == "__main__":
    main()
