"""Writes the secant unit vectors, tests/cases/secant/leaves.hex, from the model.

Each line is 128 hex digits: the expected result (bits [511:384], result fields
R_* of the package) and the leaf entry (bits [383:0], fields L_*). The expected
result is the model's secant(): hit, t, u and v, with the leaf's ray id and path.
Cases: hits inside random leaves, points on every edge of up and down leaves
(half-open rules), flat leaves, rays parallel to a leaf (F1 = 0), origins on the
surface (t = -0 becomes +0), t below t_min, zero slopes of both signs, off-leaf
points, NaN, infinity and overflowing operands, and raw random bit patterns.
Run from the repository root: python3 tests/secant/secant_vectors.py
"""
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
import dmt_model as m  # noqa: E402

VECTORS = 12000
OUT = os.path.join(ROOT, "tests", "cases", "secant")

# leaf entry and result fields (package dmt_pkg)
L_TMIN, L_DH, L_DV, L_DU, L_OH, L_OV, L_OU = 0, 32, 64, 96, 128, 160, 192
L_H2, L_H1, L_H0, L_LEAF, L_ID, L_CTX = 224, 235, 246, 257, 263, 279
R_V, R_U, R_T, R_ID, R_LEAF, R_HIT = 0, 32, 64, 96, 112, 118

SPECIALS = [0x7F800000, 0xFF800000, 0x7FC00000, 0x7F7FFFFF, 0xFF7FFFFF, 0x00000001, 0x80000000, 0]


def fp(x):
    return m.from_float(x)


def leaf_entry(leaf, ray_id, context):
    h0, h1, h2 = leaf["heights"]
    value = leaf["t_min"] << L_TMIN
    value |= leaf["dh"] << L_DH | leaf["dv"] << L_DV | leaf["du"] << L_DU
    value |= leaf["oh"] << L_OH | leaf["ov"] << L_OV | leaf["ou"] << L_OU
    value |= h2 << L_H2 | h1 << L_H1 | h0 << L_H0
    value |= leaf["path"] << L_LEAF | ray_id << L_ID | context << L_CTX
    return value


def result_field(leaf, ray_id):
    r = m.secant(leaf)
    value = r["v"] << R_V | r["u"] << R_U | r["t"] << R_T
    value |= ray_id << R_ID | leaf["path"] << R_LEAF | int(r["hit"]) << R_HIT
    return value


def plane(leaf):
    """gx, gy, g0 of the leaf: height = g0 + gx x + gy y in grid units."""
    up, i, j, _ = m.node_geometry(3, leaf["path"])
    h0, h1, h2 = leaf["heights"]
    gx, gy = (h1 - h0, h2 - h0) if up else (h0 - h1, h0 - h2)
    return up, i, j, gx, gy, h0 - gx * i - gy * j


def heights(rng):
    pick = rng.random()
    if pick < 0.15:
        h = rng.randint(0, 2047)
        return (h, h, h)
    if pick < 0.3:
        base = rng.randint(0, 2000)
        return tuple(min(2047, base + rng.randint(0, 40)) for _ in range(3))
    return tuple(rng.randint(0, 2047) for _ in range(3))


def point_in_leaf(rng, up, i, j, where):
    """A grid point of the leaf: inside, on an edge or a corner, or just outside."""
    sign = 1 if up else -1
    if where == "inside":
        a, b = rng.random(), rng.random()
        if a + b > 1:
            a, b = 1 - a, 1 - b
    elif where == "edge":
        a, b = rng.choice([(0, rng.random()), (rng.random(), 0), (0.5, 0.5), (0, 0), (1, 0), (0, 1),
                           (0.25, 0.75), (0.75, 0.25)])
    else:
        a, b = rng.uniform(-0.3, 1.3), rng.uniform(-0.3, 1.3)
    return i + sign * a, j + sign * b


def ray_through(rng, leaf, x, y, t_hit):
    up, i, j, gx, gy, g0 = plane(leaf)
    h = g0 + gx * x + gy * y
    du = rng.choice([rng.uniform(-1, 1), 0.0, -0.0, rng.uniform(-1, 1) * 1e-3])
    dv = rng.choice([rng.uniform(-1, 1), 0.0, -0.0, rng.uniform(-1, 1) * 1e-3])
    dh = rng.choice([rng.uniform(-200, 200), -rng.uniform(1, 50), rng.uniform(-1, 1)])
    leaf["du"], leaf["dv"], leaf["dh"] = fp(du), fp(dv), fp(dh)
    leaf["ou"] = fp(x / 8 - t_hit * du)
    leaf["ov"] = fp(y / 8 - t_hit * dv)
    leaf["oh"] = fp(h - t_hit * dh)


def make_leaf(rng, kind):
    leaf = dict(path=rng.randint(0, 63), heights=heights(rng), t_min=0)
    up, i, j, gx, gy, g0 = plane(leaf)
    t_hit = rng.choice([rng.uniform(0.01, 10), rng.uniform(10, 2000), 0.0])
    if kind in ("inside", "edge", "outside"):
        x, y = point_in_leaf(rng, up, i, j, kind)
        ray_through(rng, leaf, x, y, t_hit)
        leaf["t_min"] = rng.choice([0, 0, fp(t_hit * 0.5), fp(t_hit), fp(t_hit * 2), 0x80000000])
    elif kind == "vertical":
        # du = dv = 0: x and y are exact dyadic values on grid lines and midpoints
        x = i + (1 if up else -1) * rng.choice([0, 0.5, 1, 0.25, -0.125, 1.125])
        y = j + (1 if up else -1) * rng.choice([0, 0.5, 1, 0.75, -0.125])
        leaf["ou"], leaf["ov"] = fp(x / 8), fp(y / 8)
        leaf["du"], leaf["dv"] = rng.choice([0, 0x80000000]), rng.choice([0, 0x80000000])
        leaf["dh"] = fp(rng.choice([-1.0, -3.5, 2.0, -0.25]))
        leaf["oh"] = fp(g0 + gx * x + gy * y + rng.choice([0, 5.0, -7.0, 0.5]))
    elif kind == "parallel":
        # F1 = dh - (gx qx + gy qy) = 0 exactly
        a, b = rng.randint(-8, 8), rng.randint(-8, 8)
        leaf["du"], leaf["dv"] = fp(a / 8), fp(b / 8)
        leaf["dh"] = fp(gx * a + gy * b)
        leaf["ou"], leaf["ov"] = fp(rng.uniform(0, 1)), fp(rng.uniform(0, 1))
        leaf["oh"] = fp(rng.uniform(0, 2047))
    elif kind == "surface":
        # origin on the plane: F0 = 0, t = -0 or +0
        x, y = point_in_leaf(rng, up, i, j, rng.choice(["inside", "edge"]))
        leaf["ou"], leaf["ov"] = fp(x / 8), fp(y / 8)
        leaf["oh"] = fp(g0 + gx * (x // 0.125 * 0.125) + gy * (y // 0.125 * 0.125))
        leaf["du"], leaf["dv"] = fp(rng.uniform(-1, 1)), fp(rng.uniform(-1, 1))
        leaf["dh"] = fp(rng.uniform(-100, 100))
    elif kind == "special":
        x, y = point_in_leaf(rng, up, i, j, "inside")
        ray_through(rng, leaf, x, y, t_hit)
        name = rng.choice(["ou", "ov", "oh", "du", "dv", "dh", "t_min"])
        leaf[name] = rng.choice(SPECIALS + [fp(rng.choice([1e37, -1e37, 3e38]))])
    else:
        for name in ("ou", "ov", "oh", "du", "dv", "dh"):
            leaf[name] = rng.getrandbits(32)
        leaf["t_min"] = rng.getrandbits(31)
    return leaf


def main():
    rng = random.Random(20261222)
    kinds = ["inside"] * 8 + ["edge"] * 4 + ["outside"] * 3 + ["vertical"] * 3 + \
            ["parallel", "surface", "surface", "special", "random"]
    os.makedirs(OUT, exist_ok=True)
    hits = 0
    with open(os.path.join(OUT, "leaves.hex"), "w") as out:
        for index in range(VECTORS):
            leaf = make_leaf(rng, rng.choice(kinds))
            ray_id = rng.getrandbits(16)
            context = rng.getrandbits(6)
            expected = result_field(leaf, ray_id)
            hits += expected >> R_HIT & 1
            out.write("%032x%096x\n" % (expected, leaf_entry(leaf, ray_id, context)))
    print("%d leaves, %d hits" % (VECTORS, hits))


if __name__ == "__main__":
    main()
