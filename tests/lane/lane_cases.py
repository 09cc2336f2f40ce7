"""Writes the lane bench's cases in tests/cases/lane/ from the reference model.

The first 13 rays skim a flat block just above its surface and inside every shell
but the leaves', and take 11 steps each without a hit. The next rays
graze the displaced surfaces of a few random base triangles, and the rest aim
from above at random points of them. The last ray runs level with the flat surface
along the grid line s = 3/8, the midline of three level-2 nodes, so that each of their
steps keeps all four leaves. Only rays that setup admits are kept.
Files, one case a line in hex:
  counts.hex   rays, blocks and the short step limit
  rows.hex     {row B, row A} of each ray, as setup writes them
  blocks.hex   {line address, line} of each displacement block
  leaves.hex   for each ray and leaf path (ray * 64 + path): {hit, h0, h1, h2, t, u, v}
               of the secant unit for that leaf
  records.hex  the record of each ray at the reset step limit (4096), then at the
               short limit
Run from the repository root: python3 tests/lane/lane_cases.py
"""
import os
import random
import struct
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
import dmt_model as m  # noqa: E402

OUT = os.path.join(ROOT, "tests", "cases", "lane")
RAYS = 64
SKIMMING = 13
SKIMMING_STEPS = 11   # the most that a level ray across the patch takes here
GRAZING = 16
BLOCKS = 7           # the last one is flat
FLAT_HEIGHT = 1000
SHORT_LIMIT = 3      # root, a level-1 and a level-2 step: no result can race the limit
SEED = 7


def fp(x):
    return struct.unpack("<I", struct.pack("<f", x))[0]


def vertex_level(x, y):
    for level, step in ((1, 4), (2, 2), (3, 1)):
        if x % step == 0 and y % step == 0:
            return level
    return 3


def make_block(rng):
    """A line with random corners and corrections inside the e2, e3 bounds."""
    e2 = rng.randint(2, 7)
    e3 = rng.randint(1, 6)
    line = 0
    for y in range(9):
        for x in range(9 - y):
            slot = m.vertex_slot(x, y)
            if (x, y) in ((0, 0), (8, 0), (0, 8)):
                value = rng.randint(300, 1700)
            else:
                level = vertex_level(x, y)
                bound = {1: 300, 2: (1 << e2) - 1, 3: (1 << e3) - 1}[level]
                value = rng.randint(-bound, bound) & 0x7FF
            line |= value << (11 * slot)
    line |= e2 << 495 | e3 << 499
    return line


def make_flat_block():
    """Every height FLAT_HEIGHT, with the widest shells that e2 and e3 allow."""
    line = 0
    for corner in ((0, 0), (8, 0), (0, 8)):
        line |= FLAT_HEIGHT << (11 * m.vertex_slot(*corner))
    return line | 7 << 495 | 7 << 499


def make_triangle(rng):
    p0 = [rng.uniform(-2, 2) for _ in range(3)]
    e1 = [rng.uniform(0.5, 2), rng.uniform(-0.3, 0.3), rng.uniform(-0.2, 0.2)]
    e2 = [rng.uniform(-0.3, 0.3), rng.uniform(0.5, 2), rng.uniform(-0.2, 0.2)]
    p1 = [p0[i] + e1[i] for i in range(3)]
    p2 = [p0[i] + e2[i] for i in range(3)]
    n = [rng.uniform(-0.05, 0.05) * 2 ** -10, rng.uniform(-0.05, 0.05) * 2 ** -10,
         rng.uniform(0.5, 1.0) * 2 ** -10]
    return p0, p1, p2, n


def main():
    rng = random.Random(SEED)
    os.makedirs(OUT, exist_ok=True)

    blocks = []
    for index in range(BLOCKS - 1):
        address = rng.getrandbits(30) << 4 | index   # low bits spread the banks
        blocks.append((address, make_block(rng), make_triangle(rng)))
    flat_triangle = ([0.0, 0.0, 0.0], [1.0, 0.0, 0.0], [0.0, 1.0, 0.0], [0.0, 0.0, 2.0 ** -11])
    blocks.append((rng.getrandbits(30) << 4 | BLOCKS - 1, make_flat_block(), flat_triangle))
    memory = {address: line for address, line, _ in blocks}

    rows = []
    leaves = []
    records = []
    short_records = []
    step_counts = []
    ray_id = 0
    while len(rows) < RAYS:
        if len(rows) < SKIMMING or len(rows) == RAYS - 1:
            address, line, (p0, p1, p2, n) = blocks[BLOCKS - 1]
        else:
            address, line, (p0, p1, p2, n) = blocks[rng.randrange(BLOCKS - 1)]

        def point(u, v, h):
            return [p0[i] + u * (p1[i] - p0[i]) + v * (p2[i] - p0[i]) + h * n[i] for i in range(3)]

        t_max = None
        if len(rows) == RAYS - 1:
            # along s = 3/8 at the flat height, both exact, so the s and h side tests pass on
            # the line and the nodes that it bounds survive at both ends
            origin = point(-0.125, 0.5, FLAT_HEIGHT)
            direction = [1.0, -1.0, 0.0]
            t_max = fp(float("inf"))
        elif len(rows) < SKIMMING:
            # level with the flat surface, 50 height steps above it, across the patch
            origin = point(-0.2, rng.uniform(0.05, 0.6), FLAT_HEIGHT + 50)
            direction = [1.0, rng.uniform(-0.2, 0.2), 0.0]
        elif len(rows) < SKIMMING + GRAZING:
            # from outside one edge, high over the surface, down through it inside
            start = point(rng.uniform(-0.3, 0.0), rng.uniform(0.1, 0.5), rng.uniform(1700, 2047))
            u_end = rng.uniform(0.4, 0.8)
            finish = point(u_end, rng.uniform(0.05, 0.95 - u_end), rng.uniform(0, 300))
            origin = start
            direction = [finish[i] - start[i] for i in range(3)]
        else:
            u = rng.uniform(0.02, 0.96)
            v = rng.uniform(0.02, 0.98 - u)
            target = point(u, v, rng.uniform(0, 2047))
            origin = [target[0] + rng.uniform(-0.8, 0.8), target[1] + rng.uniform(-0.8, 0.8),
                      target[2] + rng.uniform(1.0, 3.0)]
            direction = [target[i] - origin[i] for i in range(3)]
        if t_max is None:
            t_max = fp(rng.choice([1.5, 4.0, float("inf")]))
        ray = m.ray_beat(ray_id, fp(0.0), t_max, [fp(c) for c in origin],
                         [fp(c) for c in direction])
        triangle = m.triangle_beat([fp(c) for c in p0], [fp(c) for c in p1],
                                   [fp(c) for c in p2], [fp(c) for c in n], address)
        status, row_a, row_b = m.setup(ray, triangle)
        if status != m.STATUS_DONE:
            continue
        record, steps = m.run_ray(ray, triangle, memory)
        if len(rows) < SKIMMING and steps < SKIMMING_STEPS:
            continue
        rows.append(row_b << 256 | row_a)

        # secant answer for every leaf of the ray
        fields = m.row_b_fields(row_b)
        heights = m.all_heights(line)
        for path in range(64):
            up, i, j, size = m.node_geometry(3, path)
            corners = m.node_corners(up, i, j, size)
            hs = tuple(heights[c] for c in corners)
            result = m.secant(dict(path=path, heights=hs, ou=fields["ou"], ov=fields["ov"],
                                   oh=fields["oh"], du=fields["du"], dv=fields["dv"],
                                   dh=fields["dh"], t_min=fields["t_min"]))
            leaves.append(int(result["hit"]) << 129 | hs[0] << 118 | hs[1] << 107
                          | hs[2] << 96 | result["t"] << 64 | result["u"] << 32
                          | result["v"])

        step_counts.append(steps)
        records.append(record)
        record, _ = m.run_ray(ray, triangle, memory, step_limit=SHORT_LIMIT)
        short_records.append(record)
        ray_id += 1

    def write(name, values, digits):
        with open(os.path.join(OUT, name), "w") as handle:
            for value in values:
                handle.write("%0*x\n" % (digits, value))

    write("counts.hex", [RAYS, BLOCKS, SHORT_LIMIT], 8)
    write("rows.hex", rows, 128)
    write("blocks.hex", [address << 512 | line for address, line, _ in blocks], 137)
    write("leaves.hex", leaves, 33)
    write("records.hex", records + short_records, 32)

    hits = sum((r >> 16) & 1 for r in records)
    print("%d rays, %d with a hit; %d blocks; steps of the skimming rays %s, of the grazing rays %s, of the rest %d"
          % (RAYS, hits, BLOCKS, step_counts[:SKIMMING],
             step_counts[SKIMMING:SKIMMING + GRAZING], sum(step_counts[SKIMMING + GRAZING:])))


if __name__ == "__main__":
    main()
