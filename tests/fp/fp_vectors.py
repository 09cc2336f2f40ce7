"""Writes the FP32 unit vectors in tests/cases/fp/ from the reference model.

Each line holds one case as 24 hex digits: operand a, operand b, expected result.
Files: mul (fmul), mul12 (fmul with b a small integer, as the secant unit's
gradient operands), add (fadd), sub (fsub), div (fdiv), scale8 and scale_eighth
(fmul by 8 and by 0.125), compare (expected {unordered, equal, less} of a
against b, as Python compares the model's floats) and from_int (a is a 17-bit
signed integer, expected from_int(a)). Every file holds VECTORS lines: edge
operands crossed with each other first, then random cases.
Run from the repository root: python3 tests/fp/fp_vectors.py
"""
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
import dmt_model as m  # noqa: E402

VECTORS = 20000
OUT = os.path.join(ROOT, "tests", "cases", "fp")

EDGES = [
    0x00000000, 0x80000000,              # zeros
    0x00000001, 0x807FFFFF, 0x00400000,  # subnormals
    0x00800000, 0x80800000, 0x00800001,  # smallest normals
    0x00FFFFFF, 0x01000000,
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000,  # largest
    0x7F800000, 0xFF800000,              # infinities
    0x7FC00000, 0x7F800001, 0xFFFFFFFF,  # NaNs
    0x3F800000, 0xBF800000, 0x40000000,  # 1, -1, 2
    0x3F000000, 0x3F800001, 0x3FFFFFFF,
    0x3F7FFFFF, 0x41000000, 0x3E000000,  # 8, 0.125
    0x4B000000, 0x4B7FFFFF, 0x33800000,
]


def fields(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def random_normal(rng, low=1, high=254):
    return fields(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))


def near(rng, x):
    """An operand close to x in magnitude, of either sign: cancellation cases."""
    exponent = (x >> 23) & 0xFF
    exponent = min(254, max(1, exponent + rng.randint(-2, 2)))
    fraction = (x & 0x7FFFFF) ^ (rng.getrandbits(rng.randint(0, 23)))
    return fields(rng.getrandbits(1), exponent, fraction & 0x7FFFFF)


def pairs_mul(rng):
    # exponent sums at the edges of the normal range, and all-ones significands
    exponent_a = rng.randint(1, 254)
    target = rng.choice([-128, -127, -126, -125, 127, 128, 129, rng.randint(-150, 150)])
    exponent_b = min(254, max(1, target + 127 - exponent_a + 127))
    a = fields(rng.getrandbits(1), exponent_a, rng.choice([0x7FFFFF, rng.getrandbits(23)]))
    b = fields(rng.getrandbits(1), exponent_b, rng.choice([0x7FFFFF, 0, rng.getrandbits(23)]))
    return a, b


def pairs_div(rng):
    exponent_a = rng.randint(1, 254)
    target = rng.choice([-128, -127, -126, -125, 127, 128, rng.randint(-150, 150)])
    exponent_b = min(254, max(1, exponent_a - target))
    a = fields(rng.getrandbits(1), exponent_a, rng.choice([0x7FFFFF, 0, rng.getrandbits(23)]))
    b = fields(rng.getrandbits(1), exponent_b, rng.choice([0x7FFFFF, 0, rng.getrandbits(23)]))
    return a, b


def compare(a, b):
    """{unordered, equal, less} of a against b."""
    if m.is_nan(a) or m.is_nan(b):
        return 4
    x, y = m.to_float(a), m.to_float(b)
    return (2 if x == y else 0) | (1 if x < y else 0)


def from_int(a, _):
    return m.from_int(a - (1 << 17) if a >> 16 else a)


def operands(rng, kind):
    if kind in ("scale8", "scale_eighth"):
        constant = 0x41000000 if kind == "scale8" else 0x3E000000
        cases = [(a, constant) for a in EDGES]
        while len(cases) < VECTORS:
            low, high = (240, 254) if kind == "scale8" else (1, 8)
            a = random_normal(rng, low, high) if rng.random() < 0.6 else rng.getrandbits(32)
            if rng.random() < 0.2:
                a |= 0x7FFFFF
            cases.append((a, constant))
        return cases
    if kind == "from_int":
        cases = [(k & 0x1FFFF, 0) for k in (0, 1, -1, 2, -2, 65535, -65536, 34799, -32752)]
        while len(cases) < VECTORS:
            cases.append((rng.getrandbits(17), 0))
        return cases
    cases = [(a, b) for a in EDGES for b in EDGES]
    if kind == "mul12":
        cases = [(a, m.from_int(k)) for a in EDGES for k in (0, 1, -1, 2, 3, -7, 2047, -2047, 1024)]
    while len(cases) < VECTORS:
        pick = rng.random()
        if kind == "mul12":
            b = m.from_int(rng.randint(-2047, 2047))
            a = rng.getrandbits(32) if pick < 0.2 else random_normal(rng)
        elif kind == "compare":
            a = rng.getrandbits(32) if pick < 0.5 else random_normal(rng)
            b = rng.choice([a, a ^ 0x80000000, near(rng, a), rng.getrandbits(32), m.from_int(rng.randint(0, 9))])
        elif pick < 0.25:
            a, b = rng.getrandbits(32), rng.getrandbits(32)
        elif pick < 0.5:
            a, b = random_normal(rng), random_normal(rng)
        elif kind in ("add", "sub"):
            a = random_normal(rng, 1, 40) if pick < 0.6 else random_normal(rng)
            b = near(rng, a)
        elif kind == "mul":
            a, b = pairs_mul(rng)
        else:
            a, b = pairs_div(rng)
            if pick > 0.9:
                a = 0x3F800000
        cases.append((a, b))
    return cases[:VECTORS]


def main():
    rng = random.Random(20261221)
    operation = {
        "mul": m.fmul,
        "mul12": m.fmul,
        "add": m.fadd,
        "sub": m.fsub,
        "div": m.fdiv,
        "scale8": m.fmul,
        "scale_eighth": m.fmul,
        "compare": compare,
        "from_int": from_int,
    }
    os.makedirs(OUT, exist_ok=True)
    for kind, function in operation.items():
        with open(os.path.join(OUT, kind + ".hex"), "w") as out:
            for a, b in operands(rng, kind):
                out.write("%08x%08x%08x\n" % (a, b, function(a, b)))


if __name__ == "__main__":
    main()
