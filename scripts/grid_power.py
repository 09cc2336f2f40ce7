#!/usr/bin/env python3
"""Power of the block at the goal rate, from a sign-off run's instance powers
(specification, Power grid).

Each instance of the run's power table (power/instances.tsv) goes to a unit:
by its name where synthesis kept the unit's prefix, by the gated clock net
that a clock buffer drives, and otherwise (repair, hold and port buffers) by
the unit of the cell that drives its input, followed back through the final
netlist. The unit's dynamic power then scales with the step rate:

  scaled    every unit's cells, their gated clock branches and the macros'
            access energy: the workload's rays, steps, leaves and misses come
            at the goal rate, so each toggles goal/now times as often;
  constant  the ungated clock tree, the macros' clock energy (Liberty charges
            it on every clock edge, busy or not), the macro powers that the
            locked limits add, and all leakage.

Scaling every cell of a unit also scales the clock pins of its ungated
registers, which keep their rate: the figure errs high, on the grid's safe
side. The run's total must equal the table's sum plus the locked macro powers
within 0.1%, or the script stops.

The cells' current density at the goal rate comes as the mean over the rows
(core less macros) and as the peak over squares of 10.8 um (the built grid's
M7 pitch, two of the 5.4 um plan's), placed by the run's IR table
(ir/VDD.voltage.csv gives each instance's place).

With --inst-power DIR it also writes DIR/now.tsv and DIR/goal.tsv: each
instance's power in watts (Liberty's, plus the locked power of a macro) as the
run gave it and at the goal rate, for the grid solve of
scripts/grid_goal_ir.tcl.

The workload's rate now is the run's own figure bench_steps_per_lane_cycle
(the workload run's steps a lane-cycle), so that the scale follows the layout
whose activity the run measured; --now overrides it.

Usage: grid_power.py RUN_DIR NETLIST LIMITS_TOML [--now RATE] [--goal 0.90]
                     [--inst-power DIR]
Prints reStructuredText tables and FIGURE lines; exits 1 on any input that it
cannot read whole.
"""

import argparse
import collections
import csv
import json
import re
import sys
import tomllib

SUPPLY_V = 0.7  # sign-off's IR check runs at the TT corner's 0.7 V

# Unit prefixes of instance names (flat names with the hierarchy kept).
UNIT = re.compile(r"^(g_lane\[\d+\]|g_bank\[\d+\]|u_[a-z0-9]+)\.")
# A gated clock branch's buffer is named after the gate's output net.
CLOCK_BRANCH = re.compile(r"^clkbuf_(?:leaf_)?\d+(?:_\d+__f)?_(g_lane_\d+_|g_bank_\d+_|u_[a-z0-9]+)_")
# Buffers on the ungated clock: the root tree, the designed trunk's buffers and
# taps with the tree below each tap (nets clk_trunk_tapN), and the macros' clock
# pins. Left out, the trunk's tree (5.6 mW on the workload) follows no unit and
# is scaled with the units.
ROOT_CLOCK = re.compile(r"^(clkbuf_.*_(clk|rclk)$|clkbuf_\d+_(clk|rclk)$|clkbuf_.*_clk_trunk_tap\d+$"
                        r"|clock_(trunk|tap)_\d+$|(clone_\d+_)?macro_clock\d+)")
MACRO = re.compile(r"^(fakeram7_|fakeregfile_)")
# Output pins of the kit's cells.
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
UNIT_NAMES = {
    "u_ingress": "ingress", "u_setup": "setup", "u_xbar": "crossbar", "u_miss": "miss table",
    "u_secant": "secant", "u_egress": "egress", "u_regs": "registers",
}


def unit_of_name(name):
    """The unit that an instance or net name belongs to, or None."""
    match = UNIT.match(name)
    if match:
        key = match.group(1)
    else:
        match = CLOCK_BRANCH.match(name)
        if not match:
            return None
        key = match.group(1)
        key = re.sub(r"^g_(lane|bank)_(\d+)_$", r"g_\1[\2]", key)
    if key.startswith("g_lane"):
        return "lane"
    if key.startswith("g_bank"):
        return "banks"
    return UNIT_NAMES.get(key, key)


def read_instances(path):
    rows = []
    with open(path) as table:
        reader = csv.reader(table, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"grid_power: {path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            if len(row) != 6:
                sys.exit(f"grid_power: {path}:{number}: {len(row)} fields, not 6")
            try:
                internal, switching, leakage, total = (float(x) for x in row[2:])
            except ValueError:
                sys.exit(f"grid_power: {path}:{number}: a power that is not a number")
            rows.append((row[0], row[1], internal, switching, leakage, total))
    if not rows:
        sys.exit(f"grid_power: {path}: no instance")
    return rows


def read_netlist(path):
    """Driver instance of each net, and input nets of each instance."""
    text = open(path).read()
    driver, inputs = {}, collections.defaultdict(list)
    # CELL NAME ( .PIN(NET), ... );  names may be escaped (\name followed by a space)
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]\.]+)?\s*\)")
    count = 0
    for match in instance.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\").strip().replace("\\", "")
        count += 1
        for pin_name, net in pin.findall(body):
            if not net:
                continue
            net = net.strip().lstrip("\\")
            if pin_name in OUTPUT_PINS:
                driver[net] = name
            else:
                inputs[name].append(net)
    if count == 0:
        sys.exit(f"grid_power: {path}: no instance read")
    return driver, inputs


def attribute(rows, netlist):
    """Unit of every instance; instances without a unit prefix follow their input back."""
    driver, inputs = read_netlist(netlist)
    named = {}
    for name, cell, *_ in rows:
        if MACRO.match(cell):
            named[name] = "macro"
        elif ROOT_CLOCK.match(name):
            named[name] = "root clock"
        else:
            unit = unit_of_name(name)
            if unit:
                named[name] = unit

    def follow(name, depth=0):
        if name in named:
            return named[name]
        if depth > 40:
            return "unattributed"
        for net in inputs.get(name, []):
            source = driver.get(net)
            if source is None:
                unit = unit_of_name(net)
                if unit:
                    return unit
                continue
            unit = follow(source, depth + 1)
            if unit not in (None, "unattributed", "root clock", "macro"):
                return unit
        # No unit upstream: a port buffer, a tie cell, a filler or a tap.
        return "ports, ties, fill, taps" if not inputs.get(name) or all(driver.get(n) is None for n in inputs[name]) else "unattributed"

    result = {}
    for name, *_ in rows:
        unit = follow(name)
        named.setdefault(name, unit)
        result[name] = unit
    return result


def write_inst_power(folder, rows, units, idle, locked, ratio):
    """Each instance's power (W) now and at the goal rate, scaled as the table is."""
    import os
    os.makedirs(folder, exist_ok=True)
    with open(f"{folder}/now.tsv", "w") as now, open(f"{folder}/goal.tsv", "w") as goal:
        for name, cell, internal, switching, leakage, total in rows:
            unit = units[name]
            if unit == "macro":
                extra = locked[cell] * 1e-3
                scaled = (internal - idle[cell] + switching) * ratio + idle[cell] + leakage + extra
                present = total + extra
            elif unit == "root clock":
                scaled = present = total
            else:
                scaled = (internal + switching) * ratio + leakage
                present = total
            if present == 0.0 and scaled == 0.0:
                continue
            now.write(f"{name}\t{present:.6e}\n")
            goal.write(f"{name}\t{scaled:.6e}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("run")
    parser.add_argument("netlist")
    parser.add_argument("limits")
    parser.add_argument("--now", type=float, help="steps a lane-cycle of the run's workload (default: the run's figure)")
    parser.add_argument("--goal", type=float, default=0.90, help="steps a lane-cycle at the goal rate")
    parser.add_argument("--inst-power", help="folder for each instance's power now and at the goal rate")
    args = parser.parse_args()

    report = json.load(open(f"{args.run}/report.json"))
    figures = report.get("figures", {})
    for key in ("power_mw", "macro_power_mw", "core_area_um2", "macro_area_um2"):
        if key not in figures:
            sys.exit(f"grid_power: {args.run}/report.json has no figure {key}")
    if args.now is None:
        if "bench_steps_per_lane_cycle" not in figures:
            sys.exit(f"grid_power: {args.run}/report.json has no figure bench_steps_per_lane_cycle, and no --now was given")
        args.now = figures["bench_steps_per_lane_cycle"]
    if args.now <= 0:
        sys.exit(f"grid_power: the workload's rate {args.now} is not positive")
    locked = tomllib.load(open(args.limits, "rb")).get("power", {}).get("macro_mw")
    if not locked:
        sys.exit(f"grid_power: {args.limits} has no [power.macro_mw]")

    rows = read_instances(f"{args.run}/power/instances.tsv")
    units = attribute(rows, args.netlist)
    ratio = args.goal / args.now

    # Macro clock energy: the least internal power of each master's instances
    # (an idle macro draws only its clock); the rest is access energy.
    idle = {}
    for name, cell, internal, *_ in rows:
        if MACRO.match(cell):
            idle[cell] = min(idle.get(cell, internal), internal)

    table = collections.defaultdict(lambda: {"cells": 0, "scaled": 0.0, "constant": 0.0, "leakage": 0.0})
    locked_mw = 0.0
    for name, cell, internal, switching, leakage, total in rows:
        unit = units[name]
        if unit == "macro":
            key = "macros (Liberty)"
            entry = table[key]
            entry["constant"] += idle[cell]
            entry["scaled"] += internal - idle[cell] + switching
            if cell not in locked:
                sys.exit(f"grid_power: macro {cell} has no locked power")
            locked_mw += locked[cell]
        elif unit == "root clock":
            entry = table["ungated clock tree"]
            entry["constant"] += internal + switching
        else:
            entry = table[unit]
            entry["scaled"] += internal + switching
        entry["cells"] += 1
        entry["leakage"] += leakage

    measured = sum(r[5] for r in rows) * 1e3 + locked_mw
    if abs(measured - figures["power_mw"]) > 1e-3 * figures["power_mw"]:
        sys.exit(f"grid_power: instances plus locked macros give {measured:.2f} mW, the run {figures['power_mw']:.2f} mW")

    now_total = goal_total = 0.0
    lines = []
    order = sorted(table, key=lambda k: -(table[k]["scaled"] + table[k]["constant"] + table[k]["leakage"]))
    for key in order:
        entry = table[key]
        now = (entry["scaled"] + entry["constant"] + entry["leakage"]) * 1e3
        goal = (entry["scaled"] * ratio + entry["constant"] + entry["leakage"]) * 1e3
        now_total += now
        goal_total += goal
        lines.append((key, entry["cells"], entry["scaled"] * 1e3, (entry["constant"] + entry["leakage"]) * 1e3, now, goal))
    lines.append(("macros (locked estimates)", "", 0.0, locked_mw, locked_mw, locked_mw))
    now_total += locked_mw
    goal_total += locked_mw

    width = (28, 9, 11, 11, 10, 10)
    rule = " ".join("=" * w for w in width)
    print(rule)
    print(" ".join(h.ljust(w) for h, w in zip(("Part", "Cells", "Scaled mW", "Fixed mW", "Now mW", "Goal mW"), width)))
    print(rule)
    for key, cells, scaled, fixed, now, goal in lines:
        print(" ".join(str(v).ljust(w) for v, w in zip(
            (key, cells, f"{scaled:.2f}", f"{fixed:.2f}", f"{now:.2f}", f"{goal:.2f}"), width)))
    print(" ".join(str(v).ljust(w) for v, w in zip(
        ("total", len(rows), "", "", f"{now_total:.2f}", f"{goal_total:.2f}"), width)))
    print(rule)
    print(f"FIGURE rate_now              {args.now:.4f}")
    print(f"FIGURE rate_ratio            {ratio:.4f}")
    print(f"FIGURE power_now_mw          {now_total:.2f}")
    print(f"FIGURE power_goal_mw         {goal_total:.2f}")
    macro_now = sum(l[4] for l in lines if l[0].startswith("macros"))
    macro_goal = sum(l[5] for l in lines if l[0].startswith("macros"))
    print(f"FIGURE macro_power_goal_mw   {macro_goal:.2f}")
    print(f"FIGURE cell_power_now_mw     {now_total - macro_now:.2f}")
    print(f"FIGURE cell_power_goal_mw    {goal_total - macro_goal:.2f}")
    print(f"FIGURE rail_current_now_ma   {now_total / SUPPLY_V:.1f}")
    print(f"FIGURE rail_current_goal_ma  {goal_total / SUPPLY_V:.1f}")
    # Current density of the cells at the goal rate: mean over the rows, and
    # the peak over 10.8 um squares.
    place = {}
    with open(f"{args.run}/ir/VDD.voltage.csv") as voltages:
        for row in csv.DictReader(voltages):
            place[row["Instance"].replace("\\", "")] = (float(row["X location"]), float(row["Y location"]))
    if not place:
        sys.exit(f"grid_power: {args.run}/ir/VDD.voltage.csv holds no instance")
    square = 10.8
    bins = collections.Counter()
    missing = 0
    for name, cell, internal, switching, leakage, total in rows:
        unit = units[name]
        if unit == "macro":
            continue
        goal_w = leakage + (internal + switching) * (1.0 if unit == "root clock" else ratio)
        if name not in place:
            missing += goal_w
            continue
        x, y = place[name]
        bins[(int(x // square), int(y // square))] += goal_w
    if missing > 1e-3 * (goal_total - macro_goal) * 1e-3:
        sys.exit(f"grid_power: {missing * 1e3:.2f} mW of cells have no place in the IR table")
    row_area = figures["core_area_um2"] - figures["macro_area_um2"]
    mean = (goal_total - macro_goal) * 1e-3 / SUPPLY_V / row_area * 1e6
    peak = max(bins.values()) / SUPPLY_V / square ** 2 * 1e6
    print(f"FIGURE row_area_um2          {row_area:.0f}")
    print(f"FIGURE cell_current_goal_mean_ua_um2 {mean:.2f}")
    print(f"FIGURE cell_current_goal_peak_ua_um2 {peak:.2f}")
    # Each macro master's largest rail current at the goal rate.
    for master in sorted(idle):
        most = max(((internal - idle[cell]) + switching) * ratio + idle[cell] + leakage
                   for name, cell, internal, switching, leakage, total in rows if cell == master)
        print(f"FIGURE {master}_goal_ma {(most * 1e3 + locked[master]) / SUPPLY_V:.2f}")
    if args.inst_power:
        write_inst_power(args.inst_power, rows, units, idle, locked, ratio)
    unattributed = table.get("unattributed", {}).get("cells", 0)
    print(f"FIGURE unattributed_cells    {unattributed}")


if __name__ == "__main__":
    main()
