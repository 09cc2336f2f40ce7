"""Independent double-precision check of a ray against a displaced patch.

The patch is cut into its 64 flat micro-triangles in world space, and each is
intersected with a plain ray-triangle test in double precision. This check shares
no arithmetic with the bit-exact model: it decodes the heights itself and never
uses the local frame, the fixed-point bisection or the secant formula.
"""

import struct


def _float(bits):
    """Python float of an FP32 pattern (subnormals read as zero)."""
    if (bits & 0x7F800000) == 0:
        bits &= 0x80000000
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


def _words(beat, first, count):
    return [_float((beat >> (32 * (first + k))) & 0xFFFFFFFF) for k in range(count)]


def _slot(line, x, y):
    return (line >> (11 * (9 * y - (y * (y - 1)) // 2 + x))) & 0x7FF


def _signed11(value):
    return value - 2048 if value & 0x400 else value


def heights(line):
    """Height of every grid vertex (x, y): corners, then midpoints by level."""
    h = {(0, 0): _slot(line, 0, 0), (8, 0): _slot(line, 8, 0), (0, 8): _slot(line, 0, 8)}
    triangles = [((0, 0), (8, 0), (0, 8))]
    for _ in range(3):
        finer = []
        for a, b, c in triangles:
            mids = []
            for p, q in ((a, b), (b, c), (c, a)):
                m = ((p[0] + q[0]) // 2, (p[1] + q[1]) // 2)
                if m not in h:
                    h[m] = min(2047, max(0, ((h[p] + h[q]) >> 1) + _signed11(_slot(line, *m))))
                mids.append(m)
            mab, mbc, mca = mids
            finer += [(a, mab, mca), (mab, b, mbc), (mca, mbc, c), (mbc, mca, mab)]
        triangles = finer
    return h, triangles


def _sub(a, b):
    return (a[0] - b[0], a[1] - b[1], a[2] - b[2])


def _cross(a, b):
    return (a[1] * b[2] - a[2] * b[1], a[2] * b[0] - a[0] * b[2], a[0] * b[1] - a[1] * b[0])


def _dot(a, b):
    return a[0] * b[0] + a[1] * b[1] + a[2] * b[2]


def intersect(ray_beat, triangle_beat, line):
    """Nearest hit in [t_min, t_max]: dict(t, u, v, leaf_vertices) or None."""
    t_min, t_max = _words(ray_beat, 1, 2)
    origin = _words(ray_beat, 3, 3)
    direction = _words(ray_beat, 6, 3)
    p0 = _words(triangle_beat, 2, 3)
    p1 = _words(triangle_beat, 5, 3)
    p2 = _words(triangle_beat, 8, 3)
    n = _words(triangle_beat, 11, 3)
    e1 = _sub(p1, p0)
    e2 = _sub(p2, p0)
    h, triangles = heights(line)

    def world(vertex):
        x, y = vertex
        return tuple(p0[k] + x / 8.0 * e1[k] + y / 8.0 * e2[k] + h[vertex] * n[k]
                     for k in range(3))

    best = None
    for corners in triangles:
        a, b, c = (world(v) for v in corners)
        edge1 = _sub(b, a)
        edge2 = _sub(c, a)
        pvec = _cross(direction, edge2)
        det = _dot(edge1, pvec)
        if det == 0.0:
            continue
        tvec = _sub(origin, a)
        beta = _dot(tvec, pvec) / det
        qvec = _cross(tvec, edge1)
        gamma = _dot(direction, qvec) / det
        t = _dot(edge2, qvec) / det
        if beta < 0.0 or gamma < 0.0 or beta + gamma > 1.0:
            continue
        if t < t_min or t > t_max:
            continue
        if best is None or t < best["t"]:
            x = sum(w * v[0] for w, v in zip((1 - beta - gamma, beta, gamma), corners))
            y = sum(w * v[1] for w, v in zip((1 - beta - gamma, beta, gamma), corners))
            best = dict(t=t, u=x / 8.0, v=y / 8.0, leaf_vertices=corners,
                        beta=beta, gamma=gamma)
    return best


def compare(ray_beat, triangle_beat, line, record_value):
    """Text line: the model's record against the exact intersection."""
    hit = (record_value >> 16) & 1
    t = _float((record_value >> 32) & 0xFFFFFFFF)
    u = _float((record_value >> 64) & 0xFFFFFFFF)
    v = _float((record_value >> 96) & 0xFFFFFFFF)
    exact = intersect(ray_beat, triangle_beat, line)
    if exact is None and not hit:
        return "both miss"
    if exact is None:
        return "model hit t=%.9g u=%.9g v=%.9g, exact miss" % (t, u, v)
    if not hit:
        return ("model miss, exact hit t=%.9g u=%.9g v=%.9g (barycentric %.3g %.3g on leaf %s)"
                % (exact["t"], exact["u"], exact["v"], exact["beta"], exact["gamma"],
                   exact["leaf_vertices"]))
    return ("hit dt=%.3g du=%.3g dv=%.3g (model t=%.9g, exact t=%.9g)"
            % (t - exact["t"], u - exact["u"], v - exact["v"], t, exact["t"]))
