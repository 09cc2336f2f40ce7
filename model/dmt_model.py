"""Bit-exact reference model of the DMT block (DMT specification, DMT interface).

FP32 values are Python ints that hold the 32-bit pattern. Rows A, B and C, beats
and lines are Python ints. FP32 arithmetic is numpy float32 (IEEE 754 binary32,
round to nearest even) with the flush-to-zero rules of the specification; the
integer parts of the traversal use Python ints.
"""

import struct
import sys

import numpy as np

# exact conversions between FP32 patterns and floats (float32 values widen exactly)
_PACK_I = struct.Struct("<I").pack
_PACK_F = struct.Struct("<f").pack
_UNPACK_I = struct.Struct("<I").unpack
_UNPACK_F = struct.Struct("<f").unpack

# overflow, underflow and invalid results are values here, not warnings
np.seterr(all="ignore")

# ---------------------------------------------------------------------------
# Sizes and field positions (DMT specification, Memories; DMT interface)
# ---------------------------------------------------------------------------

AE_W = 23          # a_u, a_v, a_s
AH_W = 14          # a_h
B_W = 26           # b_u, b_v, b_s, b_h
T_W = 28           # crossings and t values
TF_W = 23          # stacked float
T_MAX_FIXED = (1 << (T_W - 1)) - 1
STACK_DEPTH = 8

STATUS_DONE = 0
STATUS_STEP_LIMIT = 1
STATUS_BAD_RAY = 2
STATUS_DEGENERATE = 3
STATUS_RANGE = 4

BEAT_RAY = 1
BEAT_TRIANGLE = 2

A_BH_LSB = 0
A_BS_LSB = 26
A_BV_LSB = 52
A_BU_LSB = 78
A_AH_LSB = 104
A_AS_LSB = 118
A_AV_LSB = 141
A_AU_LSB = 164
A_ZERO_LSB = 187   # {h, s, v, u}
A_EXP_LSB = 191
A_ID_LSB = 199
A_LINE_LSB = 215

AXES = ("u", "v", "s", "h")
ZERO_BIT = {"u": 0, "v": 1, "s": 2, "h": 3}
A_FIELD = {"u": (A_AU_LSB, AE_W), "v": (A_AV_LSB, AE_W),
           "s": (A_AS_LSB, AE_W), "h": (A_AH_LSB, AH_W)}
B_FIELD = {"u": (A_BU_LSB, B_W), "v": (A_BV_LSB, B_W),
           "s": (A_BS_LSB, B_W), "h": (A_BH_LSB, B_W)}

ROW_B_FIELDS = ("ou", "ov", "oh", "du", "dv", "dh", "t_min", "t_max")

FP_ONE = 0x3F800000
FP_EIGHT = 0x41000000
FP_EIGHTH = 0x3E000000
FP_NAN = 0x7FC00000
FP_INF = 0x7F800000
FP_MAX = 0x7F7FFFFF


# ---------------------------------------------------------------------------
# Bit fields
# ---------------------------------------------------------------------------

def field(value, lsb, width):
    """Unsigned bits [lsb+width-1 : lsb] of value."""
    return (value >> lsb) & ((1 << width) - 1)


def signed(value, width):
    """Two's complement reading of a width-bit field."""
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def put(value, lsb, width):
    """A field placed at lsb, two's complement for negative values."""
    return (value & ((1 << width) - 1)) << lsb


def saturate(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return max(low, min(high, value))


# ---------------------------------------------------------------------------
# FP32 with the specification's flush-to-zero rules
# ---------------------------------------------------------------------------

def _flush(a):
    """Operand rule: a subnormal reads as zero of the same sign."""
    a &= 0xFFFFFFFF
    if (a & 0x7F800000) == 0:
        return a & 0x80000000
    return a


def _to_np(a):
    return np.float32(_UNPACK_F(_PACK_I(_flush(a)))[0])


def _from_np(x):
    """Result rule: NaN is 0x7FC00000, a subnormal becomes zero of its sign."""
    bits = _UNPACK_I(_PACK_F(x))[0]
    if (bits & 0x7F800000) == 0x7F800000 and (bits & 0x007FFFFF):
        return FP_NAN
    if (bits & 0x7F800000) == 0:
        return bits & 0x80000000
    return bits


def fmul(a, b):
    return _from_np(_to_np(a) * _to_np(b))


def fadd(a, b):
    return _from_np(_to_np(a) + _to_np(b))


def fsub(a, b):
    return _from_np(_to_np(a) - _to_np(b))


def fdiv(a, b):
    return _from_np(_to_np(a) / _to_np(b))


def fneg(a):
    """Sign flip; a NaN stays 0x7FC00000."""
    if is_nan(a):
        return FP_NAN
    return (a ^ 0x80000000) & 0xFFFFFFFF


def is_nan(a):
    return (a & 0x7F800000) == 0x7F800000 and (a & 0x007FFFFF) != 0


def is_finite(a):
    return (a & 0x7F800000) != 0x7F800000


def is_zero(a):
    """Zero after the operand rule (subnormals included)."""
    return (a & 0x7F800000) == 0


def to_float(a):
    """Exact Python float of an FP32 pattern, subnormals read as zero."""
    return float(_to_np(a))


def from_float(x):
    """FP32 pattern of a Python float, rounded to nearest even, results rule."""
    return _from_np(np.float32(x))


def from_int(n):
    """FP32 of a small integer (exact below 2^24)."""
    return from_float(float(n))


def ex(a):
    """Unbiased exponent of a finite non-zero normal value; None for zero."""
    if is_zero(a):
        return None
    return ((a >> 23) & 0xFF) - 127


def _mantissa(a):
    """(m, k) with |a| = m * 2^k, m an integer; sign applied to m."""
    a = _flush(a)
    biased = (a >> 23) & 0xFF
    m = (a & 0x7FFFFF) | 0x800000
    k = biased - 150
    if a >> 31:
        m = -m
    return m, k


def fixed_from_fp(value, exponent, round_up, width):
    """floor (round_up=0) or ceil of value * 2^(24-E), saturated to the signed width."""
    value = _flush(value)
    if is_nan(value):
        return 0
    if is_zero(value):
        return 0
    if not is_finite(value):
        return saturate(-(1 << width) if value >> 31 else (1 << width), width)
    m, k = _mantissa(value)
    shift = k + 24 - exponent
    if shift >= 0:
        exact = m << shift
    elif round_up:
        exact = -((-m) >> (-shift))
    else:
        exact = m >> (-shift)
    return saturate(exact, width)


# ---------------------------------------------------------------------------
# Beats, records and rows
# ---------------------------------------------------------------------------

def fp_word(value, index):
    return (value >> (32 * index)) & 0xFFFFFFFF


def ray_fields(ray_beat):
    return dict(
        kind=field(ray_beat, 0, 4),
        id=field(ray_beat, 4, 16),
        t_min=fp_word(ray_beat, 1),
        t_max=fp_word(ray_beat, 2),
        o=(fp_word(ray_beat, 3), fp_word(ray_beat, 4), fp_word(ray_beat, 5)),
        d=(fp_word(ray_beat, 6), fp_word(ray_beat, 7), fp_word(ray_beat, 8)),
    )


def triangle_fields(triangle_beat):
    return dict(
        kind=field(triangle_beat, 0, 4),
        p0=(fp_word(triangle_beat, 2), fp_word(triangle_beat, 3), fp_word(triangle_beat, 4)),
        p1=(fp_word(triangle_beat, 5), fp_word(triangle_beat, 6), fp_word(triangle_beat, 7)),
        p2=(fp_word(triangle_beat, 8), fp_word(triangle_beat, 9), fp_word(triangle_beat, 10)),
        n=(fp_word(triangle_beat, 11), fp_word(triangle_beat, 12), fp_word(triangle_beat, 13)),
        line=field(triangle_beat, 448, 34),
    )


def ray_beat(ray_id, t_min, t_max, origin, direction):
    """Ray beat from FP32 patterns."""
    words = [t_min, t_max] + list(origin) + list(direction)
    beat = BEAT_RAY | (ray_id & 0xFFFF) << 4
    for index, word in enumerate(words):
        beat |= (word & 0xFFFFFFFF) << (32 + 32 * index)
    return beat


def triangle_beat(p0, p1, p2, n, line):
    """Triangle beat from FP32 patterns."""
    words = list(p0) + list(p1) + list(p2) + list(n)
    beat = BEAT_TRIANGLE
    for index, word in enumerate(words):
        beat |= (word & 0xFFFFFFFF) << (64 + 32 * index)
    beat |= (line & ((1 << 34) - 1)) << 448
    return beat


def record(ray_id, hit, status, leaf, t, u, v):
    """128-bit hit record (DMT interface, Hit link)."""
    if not hit:
        leaf = t = u = v = 0
    return ((ray_id & 0xFFFF)
            | int(bool(hit)) << 16
            | (status & 7) << 17
            | (leaf & 63) << 20
            | (t & 0xFFFFFFFF) << 32
            | (u & 0xFFFFFFFF) << 64
            | (v & 0xFFFFFFFF) << 96)


def record_fields(rec):
    return dict(id=field(rec, 0, 16), hit=field(rec, 16, 1), status=field(rec, 17, 3),
                leaf=field(rec, 20, 6), t=field(rec, 32, 32), u=field(rec, 64, 32),
                v=field(rec, 96, 32))


def row_b_fields(row_b):
    return {name: fp_word(row_b, index) for index, name in enumerate(ROW_B_FIELDS)}


def row_a_fields(row_a):
    """Decoded row A: slopes, offsets or side positions, zero mask, E, id, line."""
    zero = field(row_a, A_ZERO_LSB, 4)
    out = dict(zero=zero, E=signed(field(row_a, A_EXP_LSB, 8), 8),
               id=field(row_a, A_ID_LSB, 16), line=field(row_a, A_LINE_LSB, 34))
    for axis in AXES:
        lsb, width = A_FIELD[axis]
        out["a_" + axis] = signed(field(row_a, lsb, width), width)
        lsb, width = B_FIELD[axis]
        raw = field(row_a, lsb, width)
        if zero >> ZERO_BIT[axis] & 1:
            out["pos_" + axis] = signed(raw, width - 1)
            out["exact_" + axis] = raw >> (width - 1)
            out["b_" + axis] = None
        else:
            out["b_" + axis] = signed(raw, width)
    return out


# ---------------------------------------------------------------------------
# Setup: local frame, per-ray coefficients, block floating point
# ---------------------------------------------------------------------------

def _cross(a, b):
    return (fsub(fmul(a[1], b[2]), fmul(a[2], b[1])),
            fsub(fmul(a[2], b[0]), fmul(a[0], b[2])),
            fsub(fmul(a[0], b[1]), fmul(a[1], b[0])))


def _dot(r, x):
    return fadd(fadd(fmul(r[0], x[0]), fmul(r[1], x[1])), fmul(r[2], x[2]))


def frame(triangle_beat_value):
    """Local frame of a triangle: (degenerate, ru, rv, rh, intermediates)."""
    tri = triangle_fields(triangle_beat_value)
    p0, p1, p2, n = tri["p0"], tri["p1"], tri["p2"], tri["n"]
    e1 = tuple(fsub(p1[i], p0[i]) for i in range(3))
    e2 = tuple(fsub(p2[i], p0[i]) for i in range(3))
    cu = _cross(e2, n)
    cv = _cross(n, e1)
    ch = _cross(e1, e2)
    det = fadd(fadd(fmul(e1[0], cu[0]), fmul(e1[1], cu[1])), fmul(e1[2], cu[2]))
    inv = fdiv(FP_ONE, det)
    ru = tuple(fmul(c, inv) for c in cu)
    rv = tuple(fmul(c, inv) for c in cv)
    rh = tuple(fmul(c, inv) for c in ch)
    degenerate = is_zero(det) or not all(is_finite(c) for c in ru + rv + rh)
    return dict(degenerate=degenerate, e1=e1, e2=e2, cu=cu, cv=cv, ch=ch, det=det,
                inv=inv, ru=ru, rv=rv, rh=rh, p0=p0, line=tri["line"])


def ray_is_bad(ray):
    """Bad-ray conditions of the ray beat alone (DMT interface, Request link)."""
    for value in ray["o"] + ray["d"]:
        if not is_finite(value):
            return True
    if is_nan(ray["t_min"]) or is_nan(ray["t_max"]):
        return True
    t_min = to_float(ray["t_min"])
    t_max = to_float(ray["t_max"])
    if t_min < 0.0 or t_min > t_max:
        return True
    if all(is_zero(value) for value in ray["d"]):
        return True
    return False


def _floor_clamped(p, low, high):
    """Side position: floor(p) clamped to [low, high], and whether p is an integer."""
    if not is_finite(p):
        return (low if p >> 31 else high), 0
    if is_zero(p):
        return 0, 1
    m, k = _mantissa(p)
    if k >= 0:
        value = m << k
        exact = 1
    else:
        value = m >> (-k)
        exact = int((value << (-k)) == m)
    return max(low, min(high, value)), exact


def setup_detail(ray_beat_value, triangle_beat_value):
    """Every setup value of a ray: status, local ray, coefficients, rows A and B."""
    ray = ray_fields(ray_beat_value)
    fr = frame(triangle_beat_value)
    out = dict(ray=ray, frame=fr, status=STATUS_DONE, row_a=0, row_b=0)

    # status order: beat checks, frame, local direction, range
    if ray_is_bad(ray):
        out["status"] = STATUS_BAD_RAY
        return out
    if fr["degenerate"]:
        out["status"] = STATUS_DEGENERATE
        return out

    # local ray
    w = tuple(fsub(ray["o"][i], fr["p0"][i]) for i in range(3))
    local = dict(ou=_dot(fr["ru"], w), ov=_dot(fr["rv"], w), oh=_dot(fr["rh"], w),
                 du=_dot(fr["ru"], ray["d"]), dv=_dot(fr["rv"], ray["d"]),
                 dh=_dot(fr["rh"], ray["d"]))
    local["os"] = fadd(local["ou"], local["ov"])
    local["ds"] = fadd(local["du"], local["dv"])
    out["w"] = w
    out["local"] = local
    if is_zero(local["du"]) and is_zero(local["dv"]) and is_zero(local["dh"]):
        out["status"] = STATUS_BAD_RAY
        return out

    # crossing coefficients, side positions of zero axes
    coeff = {}
    finite = all(is_finite(local[name]) for name in
                 ("ou", "ov", "oh", "os", "du", "dv", "dh", "ds"))
    for axis in AXES:
        oq = local["o" + axis]
        dq = local["d" + axis]
        if is_zero(dq):
            if axis == "h":
                pos, exact = _floor_clamped(oq, -8192, 8191)
            else:
                pos, exact = _floor_clamped(fmul(oq, FP_EIGHT), -16, 16)
            coeff[axis] = dict(zero=True, pos=pos, exact=exact)
            continue
        r = fdiv(FP_ONE, dq)
        a = r if axis == "h" else fmul(r, FP_EIGHTH)
        b = fneg(fmul(oq, r))
        coeff[axis] = dict(zero=False, r=r, A=a, B=b)
        finite = finite and is_finite(a) and is_finite(b)
    out["coeff"] = coeff
    if not finite:
        out["status"] = STATUS_RANGE
        return out

    # shared exponent
    exponents = []
    for axis in AXES:
        c = coeff[axis]
        if c["zero"]:
            continue
        if ex(c["B"]) is not None:
            exponents.append(ex(c["B"]))
        if ex(c["A"]) is not None:
            exponents.append(ex(c["A"]) + (12 if axis == "h" else 3))
    exponent = max(exponents) if exponents else -128
    out["E"] = exponent
    if exponent > 127:
        out["status"] = STATUS_RANGE
        return out

    # row A
    row_a = 0
    zero_mask = 0
    for axis in AXES:
        c = coeff[axis]
        a_lsb, a_width = A_FIELD[axis]
        b_lsb, b_width = B_FIELD[axis]
        if c["zero"]:
            zero_mask |= 1 << ZERO_BIT[axis]
            c["b_field"] = (c["exact"] << (b_width - 1)) | (c["pos"] & ((1 << (b_width - 1)) - 1))
            row_a |= c["b_field"] << b_lsb
            continue
        c["a"] = fixed_from_fp(c["A"], exponent, 0, a_width)
        c["b"] = fixed_from_fp(c["B"], exponent, 0, b_width)
        row_a |= put(c["a"], a_lsb, a_width)
        row_a |= put(c["b"], b_lsb, b_width)
    row_a |= zero_mask << A_ZERO_LSB
    row_a |= put(exponent, A_EXP_LSB, 8)
    row_a |= ray["id"] << A_ID_LSB
    row_a |= fr["line"] << A_LINE_LSB

    # row B
    values = [local["ou"], local["ov"], local["oh"], local["du"], local["dv"],
              local["dh"], ray["t_min"], ray["t_max"]]
    row_b = 0
    for index, value in enumerate(values):
        row_b |= value << (32 * index)

    out["row_a"] = row_a
    out["row_b"] = row_b
    return out


def setup(ray_beat_value, triangle_beat_value):
    """(status, row_a, row_b); rows are 0 unless status is 0 (admitted)."""
    detail = setup_detail(ray_beat_value, triangle_beat_value)
    if detail["status"] != STATUS_DONE:
        return detail["status"], 0, 0
    return STATUS_DONE, detail["row_a"], detail["row_b"]


# ---------------------------------------------------------------------------
# Displacement block
# ---------------------------------------------------------------------------

def vertex_slot(x, y):
    return 9 * y - (y * (y - 1)) // 2 + x


def block_slot(line, x, y):
    return field(line, 11 * vertex_slot(x, y), 11)


def block_e2(line):
    return min(field(line, 495, 4), 11)


def block_e3(line):
    return min(field(line, 499, 4), 11)


def decode_midpoint(line, m, ha, hb):
    """h(m) = clamp(((h(a) + h(b)) >> 1) + correction(m), 0, 2047)."""
    correction = signed(block_slot(line, m[0], m[1]), 11)
    return max(0, min(2047, ((ha + hb) >> 1) + correction))


def root_heights(line):
    return (block_slot(line, 0, 0), block_slot(line, 8, 0), block_slot(line, 0, 8))


def all_heights(line):
    """Height of every grid vertex, decoded along the subdivision."""
    heights = {}
    h0, h1, h2 = root_heights(line)
    heights[(0, 0)], heights[(8, 0)], heights[(0, 8)] = h0, h1, h2
    nodes = [(True, 0, 0, 8)]
    while nodes and nodes[0][3] > 1:
        next_nodes = []
        for up, i, j, n in nodes:
            c0, c1, c2 = node_corners(up, i, j, n)
            for a, b in ((c0, c1), (c1, c2), (c2, c0)):
                m = ((a[0] + b[0]) // 2, (a[1] + b[1]) // 2)
                heights[m] = decode_midpoint(line, m, heights[a], heights[b])
            for child in range(4):
                next_nodes.append(child_geometry(up, i, j, n, child))
        nodes = next_nodes
    return heights


# ---------------------------------------------------------------------------
# Subdivision geometry
# ---------------------------------------------------------------------------

def node_corners(up, i, j, n):
    if up:
        return (i, j), (i + n, j), (i, j + n)
    return (i, j), (i - n, j), (i, j - n)


def child_geometry(up, i, j, n, child):
    """(up, i, j, n) of a child, with the anchors of the specification's table."""
    c0, c1, c2 = node_corners(up, i, j, n)
    m01 = ((c0[0] + c1[0]) // 2, (c0[1] + c1[1]) // 2)
    m12 = ((c1[0] + c2[0]) // 2, (c1[1] + c2[1]) // 2)
    m20 = ((c2[0] + c0[0]) // 2, (c2[1] + c0[1]) // 2)
    half = n // 2
    if child == 0:
        return up, c0[0], c0[1], half
    if child == 1:
        return up, m01[0], m01[1], half
    if child == 2:
        return up, m20[0], m20[1], half
    return not up, m12[0], m12[1], half


def node_geometry(level, path):
    """(up, i, j, n) of the node at level with path (child at level 1 in path[5:4])."""
    up, i, j, n = True, 0, 0, 8
    for depth in range(1, level + 1):
        child = (path >> (6 - 2 * depth)) & 3
        up, i, j, n = child_geometry(up, i, j, n, child)
    return up, i, j, n


def slab(up, i, j, n, axis):
    """Grid indices [k1, k2] of a node's region on an edge axis."""
    if axis == "u":
        low = i if up else i - n
    elif axis == "v":
        low = j if up else j - n
    else:
        low = i + j if up else i + j - n
    return low, low + n


# ---------------------------------------------------------------------------
# A step
# ---------------------------------------------------------------------------

def crossing(a, b, k):
    """(lo, hi) of the crossing of grid index k: lo <= k A + B <= hi in fixed point."""
    base = k * a + b
    return base + min(k, 0), base + max(k, 0) + 1


def step_detail(row_a, line, node, t_best_fixed):
    """A bisection step with its intermediates: midpoints, crossings, every child."""
    ra = row_a_fields(row_a)
    level = 0 if node.get("root") else node["level"]
    path = 0 if node.get("root") else node["path"]
    up, i, j, n = node_geometry(level, path)
    if node.get("root"):
        heights = root_heights(line)
    else:
        heights = tuple(node["heights"])
    t_near = node["t_near"]

    # midpoint heights
    c0, c1, c2 = node_corners(up, i, j, n)
    h0, h1, h2 = heights
    m01 = ((c0[0] + c1[0]) // 2, (c0[1] + c1[1]) // 2)
    m12 = ((c1[0] + c2[0]) // 2, (c1[1] + c2[1]) // 2)
    m20 = ((c2[0] + c0[0]) // 2, (c2[1] + c0[1]) // 2)
    g01 = decode_midpoint(line, m01, h0, h1)
    g12 = decode_midpoint(line, m12, h1, h2)
    g20 = decode_midpoint(line, m20, h2, h0)
    child_heights = [(h0, g01, g20), (g01, h1, g12), (g20, g12, h2), (g12, g20, g01)]

    # shell widening of the children's level
    c2w = (1 << block_e2(line)) - 1
    c3w = (1 << block_e3(line)) - 1
    child_level = level + 1
    widen = {1: c2w + c3w, 2: c3w, 3: 0}[child_level]

    # crossings of the node's grid lines
    crossings = {}
    for axis in ("u", "v", "s"):
        k1, k2 = slab(up, i, j, n, axis)
        if ra["b_" + axis] is None:
            continue
        for k in (k1, (k1 + k2) // 2, k2):
            crossings[(axis, k)] = crossing(ra["a_" + axis], ra["b_" + axis], k)

    children = []
    for child in range(4):
        cup, ci, cj, cn = child_geometry(up, i, j, n, child)
        ch = child_heights[child]
        shell = (max(0, min(ch) - widen), min(2047, max(ch) + widen))
        start = t_near
        end = t_best_fixed
        culled_side = False
        bounds = {}
        for axis in AXES:
            if axis == "h":
                k1, k2 = shell
            else:
                k1, k2 = slab(cup, ci, cj, cn, axis)
            if ra["b_" + axis] is None:
                pos = ra["pos_" + axis]
                exact = ra["exact_" + axis]
                passes = pos >= k1 and (pos < k2 or (pos == k2 and exact == 1))
                bounds[axis] = dict(k=(k1, k2), side=passes)
                if not passes:
                    culled_side = True
                continue
            if axis == "h":
                lo1, hi1 = crossing(ra["a_h"], ra["b_h"], k1)
                lo2, hi2 = crossing(ra["a_h"], ra["b_h"], k2)
            else:
                lo1, hi1 = crossings[(axis, k1)]
                lo2, hi2 = crossings[(axis, k2)]
            near = min(lo1, lo2)
            far = max(hi1, hi2)
            bounds[axis] = dict(k=(k1, k2), near=near, far=far)
            start = max(start, near)
            end = min(end, far)
        survives = (not culled_side) and start <= end
        children.append(dict(child=child, level=child_level,
                             path=path | child << (6 - 2 * child_level),
                             heights=ch, start=start, end=end, shell=shell,
                             bounds=bounds, survives=survives,
                             geometry=(cup, ci, cj, cn)))
    survivors = [c for c in children if c["survives"]]
    survivors.sort(key=lambda c: (c["start"], c["child"]))
    return dict(geometry=(up, i, j, n), heights=heights, midpoints=(g01, g12, g20),
                widen=widen, crossings=crossings, children=children,
                survivors=survivors, row_a=ra, t_near=t_near, t_best=t_best_fixed)


def step(row_a, line, node, t_best_fixed):
    """Survivors nearest first: dicts {child, level, path, heights, start}.

    start is the 28-bit fixed-point interval start; a pushed entry stores
    stack_encode(start).
    """
    detail = step_detail(row_a, line, node, t_best_fixed)
    return [dict(child=c["child"], level=c["level"], path=c["path"],
                 heights=c["heights"], start=c["start"]) for c in detail["survivors"]]


# ---------------------------------------------------------------------------
# Stacked float
# ---------------------------------------------------------------------------

def stack_encode(t):
    """23-bit stacked float {e[4:0], f[17:0]} of 0 <= t < 2^27, rounded down."""
    assert 0 <= t < (1 << 27), t
    if t < (1 << 18):
        return t
    e = t.bit_length() - 18
    f = (t >> (e - 1)) - (1 << 18)
    return e << 18 | f


def stack_decode(value):
    e = value >> 18
    f = value & ((1 << 18) - 1)
    if e == 0:
        return f
    return ((1 << 18) + f) << (e - 1)


# ---------------------------------------------------------------------------
# Leaf intersection
# ---------------------------------------------------------------------------

def secant_detail(leaf):
    """Secant intersection of a leaf, with intermediates."""
    up, i, j, _ = node_geometry(3, leaf["path"])
    h0, h1, h2 = leaf["heights"]
    if up:
        gx, gy = h1 - h0, h2 - h0
    else:
        gx, gy = h0 - h1, h0 - h2
    g0 = h0 - gx * i - gy * j
    gx_f, gy_f, g0_f = from_int(gx), from_int(gy), from_int(g0)

    px = fmul(leaf["ou"], FP_EIGHT)
    py = fmul(leaf["ov"], FP_EIGHT)
    qx = fmul(leaf["du"], FP_EIGHT)
    qy = fmul(leaf["dv"], FP_EIGHT)
    f0 = fsub(fsub(leaf["oh"], g0_f), fadd(fmul(gx_f, px), fmul(gy_f, py)))
    f1 = fsub(leaf["dh"], fadd(fmul(gx_f, qx), fmul(gy_f, qy)))
    t = fneg(fdiv(f0, f1))
    if t == 0x80000000:
        t = 0
    x = fadd(px, fmul(t, qx))
    y = fadd(py, fmul(t, qy))
    s = fadd(x, y)

    # acceptance
    hit = not is_zero(f1)
    hit = hit and all(is_finite(value) for value in (t, x, y, s))
    hit = hit and to_float(t) >= to_float(leaf["t_min"])
    if hit:
        xf, yf, sf = to_float(x), to_float(y), to_float(s)
        if up:
            inside = xf >= i and yf >= j and sf <= i + j + 1
        else:
            inside = xf < i and yf < j and sf > i + j - 1
        hit = inside
    u = fmul(x, FP_EIGHTH)
    v = fmul(y, FP_EIGHTH)
    return dict(up=up, anchor=(i, j), gx=gx, gy=gy, g0=g0, px=px, py=py, qx=qx,
                qy=qy, F0=f0, F1=f1, t=t, x=x, y=y, s=s, u=u, v=v, hit=bool(hit))


def secant(leaf):
    """dict(hit, t, u, v); t, u and v are the computed values, meaningful when hit."""
    detail = secant_detail(leaf)
    return dict(hit=detail["hit"], t=detail["t"], u=detail["u"], v=detail["v"])


def takes_hit(has_hit, t_best, best_leaf, t, leaf):
    """The lane's rule for an accepted hit against the current best."""
    tf, bf = to_float(t), to_float(t_best)
    if not has_hit and tf <= bf:
        return True
    if tf < bf:
        return True
    return has_hit and tf == bf and leaf < best_leaf


# ---------------------------------------------------------------------------
# Sequential traversal of one ray
# ---------------------------------------------------------------------------

def traverse(ray_beat_value, triangle_beat_value, memory, step_limit=4096, log=None,
             feedback=True):
    """One ray, sequentially: dict(record, steps, leaves, hits, setup).

    feedback=False culls against t_max throughout, as if no leaf result came back
    before the ray's last step: the other extreme of the hardware's order.
    """
    detail = setup_detail(ray_beat_value, triangle_beat_value)
    ray_id = detail["ray"]["id"]
    if log is not None:
        log.append(("setup", detail))
    if detail["status"] != STATUS_DONE:
        return dict(record=record(ray_id, 0, detail["status"], 0, 0, 0, 0), steps=0,
                    leaves=0, hits=[], setup=detail)

    row_a = detail["row_a"]
    row_b = row_b_fields(detail["row_b"])
    exponent = detail["E"]
    line = memory[detail["frame"]["line"]]
    leaf_base = dict(ou=row_b["ou"], ov=row_b["ov"], oh=row_b["oh"], du=row_b["du"],
                     dv=row_b["dv"], dh=row_b["dh"], t_min=row_b["t_min"])

    has_hit = False
    t_best = row_b["t_max"]
    best = (0, 0, 0, 0)
    steps = 0
    leaves = 0
    hits = []
    stack = []
    status = STATUS_DONE
    node = dict(root=True, level=0, path=0, heights=(0, 0, 0),
                t_near=fixed_from_fp(row_b["t_min"], exponent, 0, T_W))
    while True:
        bound = fixed_from_fp(t_best if feedback else row_b["t_max"], exponent, 1, T_W)
        sd = step_detail(row_a, line, node, bound)
        steps += 1
        if log is not None:
            log.append(("step", node, sd))

        # leaves, nearest first, each intersected at once
        pushes = []
        for child in sd["survivors"]:
            if child["level"] < 3:
                pushes.append(child)
                continue
            leaves += 1
            result = secant_detail(dict(leaf_base, path=child["path"],
                                        heights=child["heights"]))
            if log is not None:
                log.append(("leaf", child, result))
            if not result["hit"]:
                continue
            hits.append((result["t"], child["path"]))
            if takes_hit(has_hit, t_best, best[0], result["t"], child["path"]):
                has_hit = True
                t_best = result["t"]
                best = (child["path"], result["t"], result["u"], result["v"])

        # pushes: farthest first, so the nearest is on top
        for child in reversed(pushes):
            stack.append(dict(root=False, level=child["level"], path=child["path"],
                              heights=child["heights"],
                              t_near=stack_decode(stack_encode(child["start"]))))
        assert len(stack) <= STACK_DEPTH

        if not stack:
            break
        if steps >= step_limit:
            status = STATUS_STEP_LIMIT
            break
        node = stack.pop()

    rec = record(ray_id, has_hit, status, *best)
    return dict(record=rec, steps=steps, leaves=leaves, hits=hits, setup=detail)


def run_ray(ray_beat_value, triangle_beat_value, memory, step_limit=4096):
    """(record, committed steps) of one ray, traversed sequentially."""
    result = traverse(ray_beat_value, triangle_beat_value, memory, step_limit)
    return result["record"], result["steps"]


# ---------------------------------------------------------------------------
# Trace for debugging RTL against the model
# ---------------------------------------------------------------------------

def _hex(value, digits=8):
    return "%0*x" % (digits, value)


def _fp(value):
    return "%s (%.9g)" % (_hex(value), to_float(value))


def print_trace(ray_hex, triangle_hex, line_hex=None, out=sys.stdout):
    ray_value = int(ray_hex, 16)
    triangle_value = int(triangle_hex, 16)
    detail = setup_detail(ray_value, triangle_value)
    fr = detail["frame"]
    w = out.write
    w("setup\n")
    for name in ("e1", "e2", "cu", "cv", "ch", "ru", "rv", "rh"):
        w("  %-6s %s\n" % (name, "  ".join(_fp(c) for c in fr[name])))
    w("  det    %s\n  inv    %s\n  degenerate %d\n" % (_fp(fr["det"]), _fp(fr["inv"]),
                                                    fr["degenerate"]))
    if "local" in detail:
        w("  w      %s\n" % "  ".join(_fp(c) for c in detail["w"]))
        for name in ("ou", "ov", "oh", "os", "du", "dv", "dh", "ds"):
            w("  %-6s %s\n" % (name, _fp(detail["local"][name])))
    for axis, c in detail.get("coeff", {}).items():
        if c["zero"]:
            w("  axis %s zero: pos %d exact %d\n" % (axis, c["pos"], c["exact"]))
        else:
            w("  axis %s r %s A %s B %s\n" % (axis, _fp(c["r"]), _fp(c["A"]), _fp(c["B"])))
    if "E" in detail:
        w("  E      %d\n" % detail["E"])
    w("  status %d\n" % detail["status"])
    if detail["status"] != STATUS_DONE:
        return
    w("  row_a  %s\n  row_b  %s\n" % (_hex(detail["row_a"], 64), _hex(detail["row_b"], 64)))
    ra = row_a_fields(detail["row_a"])
    w("  fixed  %s\n" % "  ".join("%s=%s" % (k, ra[k]) for k in sorted(ra)))
    if line_hex is None:
        return
    line = int(line_hex, 16)
    memory = {fr["line"]: line}
    log = []
    result = traverse(ray_value, triangle_value, memory, log=log)
    for entry in log[1:]:
        if entry[0] == "step":
            node, sd = entry[1], entry[2]
            w("step level %d path %02x t_near %d t_best %d geometry %s heights %s "
              "midpoints %s widen %d\n" % (0 if node.get("root") else node["level"],
                                          0 if node.get("root") else node["path"],
                                          sd["t_near"], sd["t_best"], sd["geometry"],
                                          sd["heights"], sd["midpoints"], sd["widen"]))
            for (axis, k), (lo, hi) in sorted(sd["crossings"].items()):
                w("  crossing %s k=%d lo %d hi %d\n" % (axis, k, lo, hi))
            for c in sd["children"]:
                w("  child %d path %02x heights %s shell %s start %d end %d survives %d\n"
                  % (c["child"], c["path"], c["heights"], c["shell"], c["start"], c["end"],
                     c["survives"]))
                for axis, b in c["bounds"].items():
                    w("    %s %s\n" % (axis, b))
            w("  order %s\n" % [c["child"] for c in sd["survivors"]])
        else:
            child, res = entry[1], entry[2]
            w("leaf path %02x heights %s gx %d gy %d g0 %d F0 %s F1 %s t %s x %s y %s "
              "s %s u %s v %s hit %d\n"
              % (child["path"], child["heights"], res["gx"], res["gy"], res["g0"],
                 _fp(res["F0"]), _fp(res["F1"]), _fp(res["t"]), _fp(res["x"]),
                 _fp(res["y"]), _fp(res["s"]), _fp(res["u"]), _fp(res["v"]), res["hit"]))
    w("record %s steps %d leaves %d\n" % (_hex(result["record"], 32), result["steps"],
                                          result["leaves"]))


def main(argv):
    if len(argv) >= 3 and argv[0] == "trace":
        print_trace(argv[1], argv[2], argv[3] if len(argv) > 3 else None)
        return 0
    sys.stderr.write("usage: dmt_model.py trace RAYHEX TRIHEX [LINEHEX]\n")
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
