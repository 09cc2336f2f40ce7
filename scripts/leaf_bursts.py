#!/usr/bin/env python3
"""Leaves that each level-2 step sends, by the reference model's sequential walk.

Reads the request beats and the L1 image of each named vector set (tb/vectors) and walks
every ray with the model (model/dmt_model.py, traverse with its log), counting the level-2
steps by the number of their surviving children (leaves): 0 to 4. A ray whose walk reads a
line that the run's L1 image does not hold is not counted; each line gives the number of
such rays. Prints one line a run and fails (exit 1) where a run's file is missing or no
level-2 step was walked.

Usage: python3 scripts/leaf_bursts.py [RUN ...]     default: every run of the bench
"""
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
import dmt_model as model  # noqa: E402

RUNS = ["workload", "single", "steady", "misses", "flush", "steplimit", "special",
        "protocol", "reset", "sametri", "evict", "starve"]


def words(path):
    with open(path) as f:
        return [int(line, 16) for line in f if line.strip()]


def bursts(run):
    req = words(os.path.join(ROOT, "tb", "vectors", run + ".req.hex"))
    mem = {}
    for word in words(os.path.join(ROOT, "tb", "vectors", run + ".mem.hex")):
        mem[(word >> 512) & ((1 << 34) - 1)] = word & ((1 << 512) - 1)
    counts = [0] * 5
    skipped = 0
    ray = None
    for beat in req:
        kind = beat & 0xF
        if kind == model.BEAT_RAY:
            ray = beat
        elif kind == model.BEAT_TRIANGLE and ray is not None:
            log = []
            try:
                model.traverse(ray, beat, mem, log=log)
            except KeyError:
                skipped += 1
                ray = None
                continue
            for entry in log:
                if entry[0] == "step" and entry[1]["level"] == 2:
                    counts[len(entry[2]["survivors"])] += 1
            ray = None
    return counts, skipped


def main():
    runs = sys.argv[1:] or RUNS
    failed = False
    for run in runs:
        try:
            counts, skipped = bursts(run)
        except FileNotFoundError as error:
            print("FAIL %s: %s" % (run, error))
            failed = True
            continue
        if sum(counts) == 0:
            print("FAIL %s: no level-2 step walked" % run)
            failed = True
            continue
        print("%-10s level-2 steps by leaves sent, 0 to 4: %s; rays not walked (line not in the image): %d"
              % (run, " ".join(str(c) for c in counts), skipped))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
