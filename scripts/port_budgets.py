#!/usr/bin/env python3
"""The block's side of each port budget, from the hand-off check's tables.

Usage: port_budgets.py CHECK_DIR LOG_DIR

Reads the routed block's port slacks under the reference constraints
(CHECK_DIR/block_ss.txt, block_ff.txt: input delay 0 at the clock pin's
ideal edge, no uncertainty, the block's derates) and the mean register clock
arrival of each clock and corner (the FIGURE lines of the timing model stages
in LOG_DIR), and prints, for each port group, in ps from the mean clock
arrival at the registers, as the budgets count:

  input latest     the latest an input may reach its pin at SS (setup)
  input hold       how long after the mean arrival an input must hold at FF
                   (negative: it may change before the mean arrival)
  output latest    the latest an output changes at its pin at SS
  output earliest  the earliest an output changes at its pin at FF

No uncertainty is taken off: the block's own constraints take 30 ps (setup)
and 8 ps (hold) on top. Fails on a missing table, figure or port group.
"""
import os
import re
import sys

GROUPS = [
    ("req_*, hit_*", r"^(req_|hit_)", "clk", 952.0),
    ("l1_*", r"^l1_", "clk", 952.0),
    ("reg_*", r"^reg_", "rclk", 4000.0),
    ("scan_in, scan_out 0 to 58", r"^scan_(in|out)\[([0-9]|[1-4][0-9]|5[0-8])\]$", "clk", 952.0),
    ("scan_in, scan_out 59", r"^scan_(in|out)\[59\]$", "rclk", 4000.0),
]


def table(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            port, direction, setup, hold = line.split()
            rows[port] = (direction, None if setup == "-" else float(setup), None if hold == "-" else float(hold))
    if not rows:
        sys.exit(f"port_budgets: {path} has no rows")
    return rows


def mean_arrival(log_dir, clock, corner):
    path = os.path.join(log_dir, f"7_{2 if corner == 'ss' else 3}_handoff_{corner}.log")
    with open(path) as handle:
        for line in handle:
            match = re.match(rf"FIGURE handoff_mean_arrival_{clock}_{corner}\s+(-?[0-9.]+) ps", line)
            if match:
                return float(match.group(1))
    sys.exit(f"port_budgets: no mean arrival of {clock} at {corner} in {path}")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    check_dir, log_dir = sys.argv[1], sys.argv[2]
    ss = table(os.path.join(check_dir, "block_ss.txt"))
    ff = table(os.path.join(check_dir, "block_ff.txt"))
    print("=========================== ======= ========= ========== =========== ===========")
    print("Ports                       Clock   Input     Input      Output      Output")
    print("                                    latest    holds to   latest      earliest")
    print("=========================== ======= ========= ========== =========== ===========")
    for name, pattern, clock, period in GROUPS:
        mean_ss, mean_ff = mean_arrival(log_dir, clock, "ss"), mean_arrival(log_dir, clock, "ff")
        ins = [p for p in ss if re.match(pattern, p) and ss[p][0] == "input" and ss[p][1] is not None]
        outs = [p for p in ss if re.match(pattern, p) and ss[p][0] == "output" and ss[p][1] is not None]
        if not ins and not outs:
            sys.exit(f"port_budgets: no timed port in {name}")
        cells = []
        if ins:
            cells.append(f"{min(ss[p][1] for p in ins) - mean_ss:+.1f}")
            holds = [ff[p][2] for p in ins if ff[p][2] is not None]
            cells.append(f"{-min(holds) - mean_ff:+.1f}" if holds else "--")
        else:
            cells += ["--", "--"]
        if outs:
            cells.append(f"{period - min(ss[p][1] for p in outs) - mean_ss:+.1f}")
            cells.append(f"{min(ff[p][2] for p in outs) - mean_ff:+.1f}")
        else:
            cells += ["--", "--"]
        print(f"{name:<27} {clock:<7} {cells[0]:<9} {cells[1]:<10} {cells[2]:<11} {cells[3]}")
    print("=========================== ======= ========= ========== =========== ===========")
    for clock in ("clk", "rclk"):
        print(f"mean arrival {clock}: SS {mean_arrival(log_dir, clock, 'ss'):.1f} ps, FF {mean_arrival(log_dir, clock, 'ff'):.1f} ps")


if __name__ == "__main__":
    main()
