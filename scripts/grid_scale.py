#!/usr/bin/env python3
"""Static drop at the goal rate from two sign-off runs on one layout
(specification, Power grid).

The grid is a resistor network fed at fixed voltage, so the drop at every
node is a sum of non-negative resistances times the instances' currents. Two
runs on the same layout with different workloads (the reference workload and
a busier one) give each node's drop at two cell powers Pa and Pb; the macros'
power is the same in both. Each node's drop is carried on along that line to
the cell power at the goal rate Pg:

  d_goal(node) = d_a(node) + (d_b(node) - d_a(node)) * (Pg - Pa) / (Pb - Pa)

The largest d_goal over the nodes is the expected drop. It assumes that the
goal rate adds power where the busier run added it. A bound that needs no
such assumption: no current grows by more than the rate ratio R, so no node
drops more than R times its drop in run a.

Usage: grid_scale.py RUN_A RUN_B GOAL_CELL_POWER_MW RATE_RATIO [LIMIT_PCT]
Prints a reStructuredText table and FIGURE lines; exits 1 on any input that
it cannot read whole, or when the two runs do not list the same nodes.
"""

import csv
import json
import sys

SUPPLY_V = 0.7  # sign-off's IR check runs at the TT corner's 0.7 V
NETS = {"VDD": SUPPLY_V, "VSS": 0.0}


def cell_power(run):
    figures = json.load(open(f"{run}/report.json")).get("figures", {})
    for key in ("power_mw", "macro_power_mw", "ir_drop_pct"):
        if key not in figures:
            sys.exit(f"grid_scale: {run}/report.json has no figure {key}")
    return figures["power_mw"] - figures["macro_power_mw"], figures["power_mw"]


def drops(run, net):
    """Drop (V) of every node of the net's voltage table, keyed by instance and place."""
    path = f"{run}/ir/{net}.voltage.csv"
    table = {}
    with open(path) as voltages:
        for number, row in enumerate(csv.DictReader(voltages), 2):
            try:
                key = (row["Instance"], row["Terminal"], row["X location"], row["Y location"])
                table[key] = abs(float(row["Voltage"]) - NETS[net])
            except (KeyError, TypeError, ValueError):
                sys.exit(f"grid_scale: {path}:{number}: a line that is not a node")
    if not table:
        sys.exit(f"grid_scale: {path}: no node")
    return table


def main():
    if len(sys.argv) not in (5, 6):
        sys.exit(__doc__.split("Usage: ")[1].split("\n")[0])
    run_a, run_b = sys.argv[1], sys.argv[2]
    try:
        goal_mw, ratio = float(sys.argv[3]), float(sys.argv[4])
        limit = float(sys.argv[5]) if len(sys.argv) == 6 else 3.0
    except ValueError:
        sys.exit("grid_scale: the goal power, the rate ratio and the limit are numbers")
    cells_a, total_a = cell_power(run_a)
    cells_b, total_b = cell_power(run_b)
    if cells_b - cells_a < 1.0:
        sys.exit(f"grid_scale: run b's cells draw {cells_b:.2f} mW against {cells_a:.2f} mW: no line to carry on")
    step = (goal_mw - cells_a) / (cells_b - cells_a)

    print(f"FIGURE cell_power_a_mw {cells_a:.2f}")
    print(f"FIGURE cell_power_b_mw {cells_b:.2f}")
    print(f"FIGURE power_a_mw {total_a:.2f}")
    print(f"FIGURE power_b_mw {total_b:.2f}")
    print(f"FIGURE cell_power_goal_mw {goal_mw:.2f}")
    lines = []
    for net in NETS:
        a, b = drops(run_a, net), drops(run_b, net)
        if a.keys() != b.keys():
            sys.exit(f"grid_scale: the two runs' {net} tables list different nodes")
        worst_a = max(a.items(), key=lambda item: item[1])
        worst_b = max(b.items(), key=lambda item: item[1])
        goal = {key: a[key] + (b[key] - a[key]) * step for key in a}
        worst_goal = max(goal.items(), key=lambda item: item[1])
        bound = worst_a[1] * ratio
        pct = lambda v: 100.0 * v / SUPPLY_V
        where = worst_goal[0][0].replace("\\", "")
        lines.append((net, f"{pct(worst_a[1]):.2f}", f"{pct(worst_b[1]):.2f}", f"{pct(worst_goal[1]):.2f}",
                      f"{limit - pct(worst_goal[1]):.2f}", f"{pct(bound):.2f}", where))
        print(f"FIGURE {net}_a_pct {pct(worst_a[1]):.3f}")
        print(f"FIGURE {net}_b_pct {pct(worst_b[1]):.3f}")
        print(f"FIGURE {net}_goal_pct {pct(worst_goal[1]):.3f}")
        print(f"FIGURE {net}_goal_mv {worst_goal[1] * 1e3:.2f}")
        print(f"FIGURE {net}_margin_pct {limit - pct(worst_goal[1]):.3f}")
        print(f"FIGURE {net}_bound_pct {pct(bound):.3f}")
    header = ("Rail", "Run a %", "Run b %", "Goal %", "Margin %", "Bound %", "Worst node at the goal rate")
    width = [max(len(str(r[k])) for r in [header] + lines) for k in range(len(header))]
    rule = " ".join("=" * w for w in width)
    print(rule)
    print(" ".join(h.ljust(w) for h, w in zip(header, width)))
    print(rule)
    for line in lines:
        print(" ".join(str(v).ljust(w) for v, w in zip(line, width)))
    print(rule)


if __name__ == "__main__":
    main()
