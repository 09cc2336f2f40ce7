"""Writes the setup unit vectors, tests/cases/setup/pairs.hex, from the model.

Each case is four lines of 128 hex digits: the ray beat, the triangle beat, the
expected {row B, row A} and the expected status, as the model's setup() gives
them (rows are zero unless the status is 0). Cases come in runs that share a
triangle, so that the frame cache both hits and misses. Triangles: random,
axis-aligned with power-of-two sizes (exact zero slopes of both signs), and
degenerate ones (repeated or collinear vertices, n in the plane, overflowing
frames). Rays: aimed at the triangle, with zero direction components, NaN and
infinite fields, negative or reversed intervals, zero and subnormal directions,
overflowing origins (status range), origins far out along a zero-slope axis
(side position of an overflowing oq * 8), and raw random bit patterns.
Run from the repository root: python3 tests/setup/setup_vectors.py
"""
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
import dmt_model as m  # noqa: E402

CASES = 3000
OUT = os.path.join(ROOT, "tests", "cases", "setup")

SPECIALS = [0x7F800000, 0xFF800000, 0x7FC00000, 0x00000001, 0x80000000, 0, 0x7F7FFFFF]


def fp(x):
    return m.from_float(x)


def vec(values):
    return tuple(fp(v) for v in values)


def random_triangle(rng):
    kind = rng.random()
    if kind < 0.5:
        p0 = [rng.uniform(-10, 10) for _ in range(3)]
        e1 = [rng.uniform(-4, 4) for _ in range(3)]
        e2 = [rng.uniform(-4, 4) for _ in range(3)]
        normal = [e1[1] * e2[2] - e1[2] * e2[1], e1[2] * e2[0] - e1[0] * e2[2], e1[0] * e2[1] - e1[1] * e2[0]]
        size = max(1e-6, sum(c * c for c in normal) ** 0.5)
        step = rng.choice([0.001, 0.01, 0.05])
        n = [c / size * step + rng.uniform(-1e-4, 1e-4) for c in normal]
        p1 = [a + b for a, b in zip(p0, e1)]
        p2 = [a + b for a, b in zip(p0, e2)]
        return vec(p0), vec(p1), vec(p2), vec(n)
    if kind < 0.8:
        # axis-aligned, power-of-two sizes: exact frames and exact zero slopes
        scale = 2.0 ** rng.randint(-3, 3)
        offset = [float(rng.randint(-4, 4)) for _ in range(3)]
        axes = rng.sample([0, 1, 2], 3)
        p1 = list(offset)
        p2 = list(offset)
        n = [0.0, 0.0, 0.0]
        p1[axes[0]] += scale * rng.choice([1, -1])
        p2[axes[1]] += scale * rng.choice([1, -1])
        n[axes[2]] = rng.choice([0.0625, -0.125, 0.25])
        return vec(offset), vec(p1), vec(p2), vec(n)
    # degenerate
    p0 = [rng.uniform(-10, 10) for _ in range(3)]
    e1 = [rng.uniform(-4, 4) for _ in range(3)]
    pick = rng.choice(["repeat", "collinear", "flat_n", "huge", "tiny", "special"])
    if pick == "repeat":
        return vec(p0), vec(p0), vec([a + b for a, b in zip(p0, e1)]), vec([0, 0, 0.01])
    if pick == "collinear":
        return vec(p0), vec([a + b for a, b in zip(p0, e1)]), vec([a + 2 * b for a, b in zip(p0, e1)]), vec([0, 0.01, 0])
    if pick == "flat_n":
        e2 = [rng.uniform(-4, 4) for _ in range(3)]
        return vec(p0), vec([a + b for a, b in zip(p0, e1)]), vec([a + b for a, b in zip(p0, e2)]), vec(e1)
    if pick == "huge":
        return vec([0, 0, 0]), vec([3e38, 0, 0]), vec([0, 3e38, 0]), vec([0, 0, 3e38])
    if pick == "tiny":
        return vec([0, 0, 0]), vec([1e-20, 0, 0]), vec([0, 1e-20, 0]), vec([0, 0, 1e-20])
    triangle = [list(vec(p0)), list(vec([a + b for a, b in zip(p0, e1)])), list(vec([1, 2, 3])), list(vec([0, 0, 1]))]
    triangle[rng.randint(0, 3)][rng.randint(0, 2)] = rng.choice(SPECIALS)
    return tuple(tuple(v) for v in triangle)


def random_ray(rng, triangle):
    p0, p1, p2, n = [[m.to_float(c) for c in v] for v in triangle]
    a, b = rng.random(), rng.random()
    if a + b > 1:
        a, b = 1 - a, 1 - b
    target = [p0[k] + a * (p1[k] - p0[k]) + b * (p2[k] - p0[k]) for k in range(3)]
    pick = rng.random()
    if pick < 0.6:
        direction = [rng.uniform(-1, 1) for _ in range(3)]
        distance = rng.uniform(0.5, 50)
        origin = [target[k] - distance * direction[k] for k in range(3)]
        d = list(vec(direction))
        if rng.random() < 0.3:
            d[rng.randint(0, 2)] = rng.choice([0, 0x80000000])
        o = list(vec(origin))
    elif pick < 0.75:
        # axis directions: zero slopes on aligned triangles, ds = 0 cases
        axis = rng.randint(0, 2)
        d = [rng.choice([0, 0x80000000]) for _ in range(3)]
        d[axis] = fp(rng.choice([1.0, -1.0, 0.5, -2.0]))
        if rng.random() < 0.5:
            d[(axis + 1) % 3] = fp(rng.choice([1.0, -1.0]))
        o = list(vec([target[k] + rng.choice([0.0, 0.5, -3.0]) for k in range(3)]))
        if rng.random() < 0.3:
            # a finite origin far out along a zero-slope axis: oq * 8 overflows
            flat = [k for k in range(3) if d[k] in (0, 0x80000000)]
            o[rng.choice(flat)] = fp(rng.choice([1e38, -1e38, 2e37, -3e37]))
    elif pick < 0.85:
        o = list(vec([rng.uniform(-20, 20) for _ in range(3)]))
        d = list(vec([rng.uniform(-1, 1) for _ in range(3)]))
        field = rng.choice(["o", "d", "d_zero", "d_tiny", "huge_o", "tiny_d"])
        if field == "o":
            o[rng.randint(0, 2)] = rng.choice(SPECIALS)
        elif field == "d":
            d[rng.randint(0, 2)] = rng.choice(SPECIALS)
        elif field == "d_zero":
            d = [rng.choice([0, 0x80000000]) for _ in range(3)]
        elif field == "d_tiny":
            d = [rng.choice([1, 0x80000005, 0]) for _ in range(3)]
        elif field == "huge_o":
            o[rng.randint(0, 2)] = fp(rng.choice([3e38, -3e38, 1e30]))
        else:
            d = list(vec([rng.choice([1e-37, -1e-36, 1e-30]) for _ in range(3)]))
    else:
        o = [rng.getrandbits(32) for _ in range(3)]
        d = [rng.getrandbits(32) for _ in range(3)]
    interval = rng.random()
    if interval < 0.6:
        t_min, t_max = 0, rng.choice([0x7F800000, fp(rng.uniform(1, 100))])
    elif interval < 0.8:
        t_min, t_max = fp(rng.uniform(0, 5)), fp(rng.uniform(5, 100))
    else:
        t_min = rng.choice(SPECIALS + [fp(-1.0), fp(5.0), 0x80000001])
        t_max = rng.choice(SPECIALS + [fp(1.0), fp(-2.0)])
    return m.ray_beat(rng.getrandbits(16), t_min, t_max, o, d)


def main():
    rng = random.Random(20261223)
    os.makedirs(OUT, exist_ok=True)
    counts = {}
    with open(os.path.join(OUT, "pairs.hex"), "w") as out:
        written = 0
        while written < CASES:
            triangle = random_triangle(rng)
            beat = m.triangle_beat(*triangle, line=rng.getrandbits(34))
            for _ in range(min(CASES - written, rng.choice([1, 1, 2, 5, 20, 60]))):
                ray = random_ray(rng, triangle)
                status, row_a, row_b = m.setup(ray, beat)
                counts[status] = counts.get(status, 0) + 1
                out.write("%0128x\n%0128x\n%0128x\n%0128x\n" % (ray, beat, row_b << 256 | row_a, status))
                written += 1
    print("%d cases, by status %s" % (CASES, dict(sorted(counts.items()))))


if __name__ == "__main__":
    main()
