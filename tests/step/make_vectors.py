"""Writes the step unit's vectors: random nodes through the reference model's step().

Each line of the output is one vector of 1280 bits in hex, packed as the bench's
vector_t: a present flag, the node's inputs and the expected survivors. Cases:

* setup rays: rows A from the model's setup() of rays aimed at a random triangle,
  t_near and t_best from its t range, heights decoded along the block
* aimed rows: random slopes of every width and sign, offsets chosen so that every
  axis crosses one point of the node at one t, so that children survive
* random rows: coefficients of every width and sign, offsets near the limits
* zero axes: any mix of the zero mask, with side positions at, inside and
  outside the slab, exact or not, and garbage in the slope of a zero axis
* heights at 0 and 2047, corrections at their extremes, e2 and e3 from 0 to 15

Usage: python3 tests/step/make_vectors.py COUNT SEED OUTPUT
"""

import os
import random
import struct
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import dmt_model as m  # noqa: E402

VECTOR_BITS = 1280


def fp(x):
    return struct.unpack("<I", struct.pack("<f", x))[0]


def mask(width):
    return (1 << width) - 1


def random_line(rng):
    """A displacement block with random corners, corrections and header."""
    line = 0
    e2 = rng.randrange(16)
    e3 = rng.randrange(16)
    style = rng.random()
    for y in range(9):
        for x in range(9 - y):
            slot = m.vertex_slot(x, y)
            if (x, y) in ((0, 0), (8, 0), (0, 8)):
                value = rng.choice([0, 2047, rng.randrange(2048), rng.randrange(2048)])
            elif style < 0.4:
                # corrections within the level's bound, as the specification promises
                level3 = x % 2 == 1 or y % 2 == 1
                bound = (1 << min(e3 if level3 else e2, 11)) - 1
                value = rng.randint(-bound, bound) if bound else 0
                value = max(-1024, min(1023, value))
            elif style < 0.7:
                value = rng.randrange(-1024, 1024)
            else:
                value = rng.choice([-1024, 1023, -1, 0, 1, rng.randrange(-1024, 1024)])
            line |= (value & mask(11)) << (11 * slot)
    line |= e2 << 495
    line |= e3 << 499
    return line


def random_node(rng):
    """(root, level, path): all levels and paths, unused path bits zero."""
    level = rng.randrange(3)
    if level == 0:
        return True, 0, 0
    path = (rng.randrange(1 << (2 * level))) << (6 - 2 * level)
    return False, level, path


def random_heights(rng):
    style = rng.random()
    if style < 0.2:
        return tuple(rng.choice([0, 2047]) for _ in range(3))
    if style < 0.4:
        base = rng.randrange(2048)
        return tuple(max(0, min(2047, base + rng.randint(-3, 3))) for _ in range(3))
    return tuple(rng.randrange(2048) for _ in range(3))


def signed_random(rng, width):
    """A signed value of a random magnitude class, extremes included."""
    bits = rng.randint(0, width - 1)
    value = rng.randrange(1 << bits) if bits else 0
    if rng.random() < 0.05:
        value = (1 << (width - 1)) - 1
    if rng.random() < 0.5:
        value = -value - (1 if rng.random() < 0.1 else 0)
    return max(-(1 << (width - 1)), min((1 << (width - 1)) - 1, value))


def random_row_a(rng, zero_rate):
    """Row A with random slopes and offsets, and side positions on zero axes."""
    row = 0
    zero = 0
    for axis in m.AXES:
        a_lsb, a_width = m.A_FIELD[axis]
        b_lsb, b_width = m.B_FIELD[axis]
        if rng.random() < zero_rate:
            zero |= 1 << m.ZERO_BIT[axis]
            if axis == "h":
                pos = rng.choice([rng.randrange(-8192, 8192), rng.randrange(-4, 2052),
                                  rng.randrange(-4, 2052), -8192, 8191])
            else:
                pos = rng.randint(-16, 16)
            exact = rng.randrange(2)
            row |= ((exact << (b_width - 1)) | (pos & mask(b_width - 1))) << b_lsb
            if rng.random() < 0.5:
                # the slope of a zero axis is not read
                row |= rng.randrange(1 << a_width) << a_lsb
            continue
        row |= (signed_random(rng, a_width) & mask(a_width)) << a_lsb
        row |= (signed_random(rng, b_width) & mask(b_width)) << b_lsb
    row |= zero << m.A_ZERO_LSB
    row |= rng.randrange(256) << m.A_EXP_LSB
    row |= rng.randrange(1 << 16) << m.A_ID_LSB
    row |= rng.randrange(1 << 34) << m.A_LINE_LSB
    return row


def setup_ray(rng, line):
    """Row A, t_near and t_best of a ray aimed at a random triangle; None if not admitted."""
    p0 = [rng.uniform(-4, 4) for _ in range(3)]
    e1 = [rng.uniform(-2, 2) for _ in range(3)]
    e2 = [rng.uniform(-2, 2) for _ in range(3)]
    p1 = [p0[i] + e1[i] for i in range(3)]
    p2 = [p0[i] + e2[i] for i in range(3)]
    n = [e1[1] * e2[2] - e1[2] * e2[1], e1[2] * e2[0] - e1[0] * e2[2], e1[0] * e2[1] - e1[1] * e2[0]]
    if rng.random() < 0.2:
        # axis-aligned rays give zero slopes
        n = [0.0, 0.0, 1.0]
        p1 = [p0[0] + 1.0, p0[1], p0[2]]
        p2 = [p0[0], p0[1] + 1.0, p0[2]]
    u, v = rng.uniform(-0.2, 1.0), rng.uniform(-0.2, 1.0)
    target = [p0[i] + u * (p1[i] - p0[i]) + v * (p2[i] - p0[i]) for i in range(3)]
    direction = [rng.uniform(-1, 1) for _ in range(3)]
    if rng.random() < 0.3:
        direction = [-x for x in n]
        direction[rng.randrange(3)] += rng.choice([0.0, 0.0, 0.1])
    distance = rng.uniform(0.5, 20)
    origin = [target[i] - distance * direction[i] for i in range(3)]
    t_min = rng.choice([0.0, 0.0, rng.uniform(0, distance)])
    t_max = rng.choice([1e30, rng.uniform(distance, 3 * distance)])
    ray = m.ray_beat(rng.randrange(1 << 16), fp(t_min), fp(t_max),
                     [fp(x) for x in origin], [fp(x) for x in direction])
    triangle = m.triangle_beat([fp(x) for x in p0], [fp(x) for x in p1], [fp(x) for x in p2],
                               [fp(x) for x in n], rng.randrange(1 << 34))
    status, row_a, row_b = m.setup(ray, triangle)
    if status != m.STATUS_DONE:
        return None
    exponent = m.row_a_fields(row_a)["E"]
    t_near = m.fixed_from_fp(fp(t_min), exponent, 0, m.T_W)
    t_best = min(m.fixed_from_fp(fp(t_max), exponent, 1, m.T_W), m.T_MAX_FIXED)
    return row_a, t_near, t_best


def random_t(rng, row_a):
    """t_near and t_best: full range, or near the ray's crossings."""
    style = rng.random()
    limit = 1 << 27
    if style < 0.3:
        return signed_random(rng, 28), signed_random(rng, 28)
    fields = m.row_a_fields(row_a)
    values = []
    for axis in m.AXES:
        if fields["b_" + axis] is not None:
            k = rng.randrange(2048 if axis == "h" else 9)
            values.append(k * fields["a_" + axis] + fields["b_" + axis])
    if not values:
        values = [0]
    t_near = rng.choice(values) + rng.randint(-4, 4)
    if rng.random() < 0.3:
        t_near = min(values) - rng.randrange(1 << rng.randint(0, 20))
    t_best = rng.choice(values) + rng.randint(-4, 4)
    if rng.random() < 0.4:
        t_best = max(values) + rng.randrange(1 << rng.randint(0, 20))
    if rng.random() < 0.1:
        t_best = limit - 1
    clamp = lambda t: max(-limit, min(limit - 1, t))  # noqa: E731
    return clamp(t_near), clamp(t_best)


def aimed_row_a(rng, level, path, heights, zero_rate):
    """Row A whose axes all pass one point of the node at one t; t_near and t_best around it."""
    up, i, j, n = m.node_geometry(level, path)
    # a point inside the node: barycentric weights on its corners
    w0, w1 = rng.random(), rng.random()
    if w0 + w1 > 1:
        w0, w1 = 1 - w0, 1 - w1
    c0, c1, c2 = m.node_corners(up, i, j, n)
    x = c0[0] + w0 * (c1[0] - c0[0]) + w1 * (c2[0] - c0[0])
    y = c0[1] + w0 * (c1[1] - c0[1]) + w1 * (c2[1] - c0[1])
    h = rng.uniform(min(heights) - 8, max(heights) + 8)
    t_hit = signed_random(rng, 26)
    point = dict(u=x, v=y, s=x + y, h=h)
    # shallow slopes put every child's crossings close together, so that all survive
    shallow = rng.random() < 0.25
    row = 0
    zero = 0
    for axis in m.AXES:
        a_lsb, a_width = m.A_FIELD[axis]
        b_lsb, b_width = m.B_FIELD[axis]
        if rng.random() < zero_rate:
            zero |= 1 << m.ZERO_BIT[axis]
            p = point[axis]    # grid units on edges (8 u), height steps on h
            pos = int(p // 1)
            exact = int(rng.random() < 0.3)
            if exact:
                pos = rng.choice([int(round(p)), pos])
            if axis != "h":
                pos = max(-16, min(16, pos))
            row |= ((exact << (b_width - 1)) | (pos & mask(b_width - 1))) << b_lsb
            continue
        a = signed_random(rng, 4 if shallow else a_width)
        b = int(t_hit - point[axis] * a)
        b = max(-(1 << (b_width - 1)), min((1 << (b_width - 1)) - 1, b))
        row |= (a & mask(a_width)) << a_lsb
        row |= (b & mask(b_width)) << b_lsb
    row |= zero << m.A_ZERO_LSB
    row |= rng.randrange(256) << m.A_EXP_LSB
    t_near = t_hit - rng.randrange(1 << rng.randint(0, 24))
    t_best = t_hit + rng.randrange(1 << rng.randint(0, 24))
    if rng.random() < 0.2:
        t_near, t_best = t_best, t_near
    return row, t_near, t_best


def make_vector(rng):
    line = random_line(rng)
    root, level, path = random_node(rng)
    heights = random_heights(rng)
    ray = setup_ray(rng, line) if rng.random() < 0.35 else None
    if ray is not None:
        row_a, t_near, t_best = ray
        if not root:
            # corners as the block decodes them, or any heights
            if rng.random() < 0.5:
                up, i, j, n = m.node_geometry(level, path)
                decoded = m.all_heights(line)
                heights = tuple(decoded[c] for c in m.node_corners(up, i, j, n))
            if rng.random() < 0.5:
                t_near = rng.randint(t_near, max(t_near, min(t_best, t_near + (1 << 22))))
    elif rng.random() < 0.6:
        corners = heights
        if root:
            corners = m.root_heights(line)
        row_a, t_near, t_best = aimed_row_a(rng, level, path, corners, rng.choice([0.0, 0.15, 0.5]))
    else:
        row_a = random_row_a(rng, rng.choice([0.0, 0.15, 0.5]))
        t_near, t_best = random_t(rng, row_a)
    limit = 1 << 27
    t_near = max(-limit, min(limit - 1, t_near))
    t_best = max(-limit, min(limit - 1, t_best))
    node = dict(root=root, level=level, path=path, heights=heights, t_near=t_near)
    survivors = m.step(row_a, line, node, t_best)
    if root:
        heights = tuple(rng.randrange(2048) for _ in range(3))   # not read for the root
    return pack(root, level, path, heights, t_near, t_best, line, row_a, survivors), len(survivors)


def pack(root, level, path, heights, t_near, t_best, line, row_a, survivors):
    """Fields of vector_t, most significant first."""
    count = len(survivors)
    child = out_height = out_path = out_level = start = 0
    for slot, s in enumerate(survivors):
        child |= s["child"] << (2 * slot)
        for corner in range(3):
            out_height |= s["heights"][corner] << (33 * slot + 11 * corner)
        out_path |= s["path"] << (6 * slot)
        out_level |= s["level"] << (2 * slot)
        start |= (s["start"] & mask(28)) << (28 * slot)
    height_in = heights[0] | heights[1] << 11 | heights[2] << 22
    fields = [
        (1, 1),                        # present
        (1, int(root)), (2, level), (6, path), (33, height_in),
        (28, t_near & mask(28)), (28, t_best & mask(28)), (512, line), (256, row_a),
        (3, count), (8, child), (132, out_height), (24, out_path), (8, out_level), (112, start),
    ]
    used = sum(width for width, _ in fields)
    value = 0
    for width, item in fields:
        assert 0 <= item < (1 << width)
        value = (value << width) | item
    return value, used


def main():
    count, seed, output = int(sys.argv[1]), int(sys.argv[2]), sys.argv[3]
    rng = random.Random(seed)
    histogram = [0] * 5
    with open(output, "w") as out:
        out.write("// step vectors: %d random nodes through the reference model, seed %d;"
                  " written by tests/step/make_vectors.py\n" % (count, seed))
        for _ in range(count):
            (value, used), survivors = make_vector(rng)
            histogram[survivors] += 1
            out.write("%0*x\n" % (VECTOR_BITS // 4, value << (VECTOR_BITS - used)))
    print("vectors %d, survivors 0..4: %s" % (count, " ".join(str(h) for h in histogram)))


if __name__ == "__main__":
    main()
