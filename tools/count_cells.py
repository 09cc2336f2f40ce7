#!/usr/bin/env python3
"""Cell count of a flat netlist by unit, with flip-flops, clock gates, macros,
Vt mix and area. Cell names begin with their unit's path (synthesis writes the
flat netlist with kept-module paths), so the unit is the first name part;
g_lane[k].u_lane and g_bank[k].u_bank count as one unit each.

Usage: count_cells.py NETLIST LIBERTY_DIR OUT [SCAN_CHAINS]
"""

import collections
import gzip
import math
import pathlib
import re
import sys

MAX_CHAIN = 640

INSTANCE = re.compile(r"^\s+([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
LIB_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
LIB_AREA = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)")


def read_areas(lib_dir):
    """Area of every cell in the SS Liberty files and the macros' views."""
    areas = {}
    for path in sorted(pathlib.Path(lib_dir).glob("*")):
        name = path.name
        if not (("_SS_" in name and "SRAM" not in name and "FAKE" not in name)
                or name.startswith("fake")):
            continue
        opener = gzip.open if name.endswith(".gz") else open
        cell = None
        with opener(path, "rt", errors="replace") as text:
            for line in text:
                match = LIB_CELL.match(line)
                if match:
                    cell = match.group(1)
                    continue
                match = LIB_AREA.match(line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


def unit_of(instance):
    """u_lane for g_lane[1].u_lane.x, u_setup for u_setup.x, top for the rest."""
    name = instance.lstrip("\\")
    parts = name.split(".")
    if len(parts) == 1:
        return "top"
    if parts[0].startswith("g_") and len(parts) > 2:
        return parts[1]
    return parts[0]


def kind_of(master):
    if master.startswith("fake"):
        return "macro"
    if master.startswith(("DFF", "SDF")):
        return "flop"
    if master.startswith("ICG"):
        return "clock_gate"
    if master.startswith("TAPCELL"):
        return "tap"
    return "logic"


def vt_of(master):
    for suffix, vt in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if master.endswith(suffix):
            return vt
    return "macro"


def main():
    netlist, lib_dir, out = sys.argv[1:4]
    chains_given = int(sys.argv[4]) if len(sys.argv) > 4 else 48
    areas = read_areas(lib_dir)

    units = collections.defaultdict(collections.Counter)
    unit_area = collections.Counter()
    vt_count = collections.Counter()
    vt_area = collections.Counter()
    masters = collections.Counter()
    with open(netlist) as text:
        for line in text:
            match = INSTANCE.match(line)
            if not match:
                continue
            master, instance = match.groups()
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            if master not in areas:
                continue
            unit = unit_of(instance)
            kind = kind_of(master)
            units[unit][kind] += 1
            units[unit]["cells"] += 1
            unit_area[unit] += areas[master]
            masters[master] += 1
            if kind != "macro":
                vt_count[vt_of(master)] += 1
                vt_area[vt_of(master)] += areas[master]

    total = collections.Counter()
    for counts in units.values():
        total.update(counts)
    std_area = sum(areas[m] * n for m, n in masters.items() if not m.startswith("fake"))
    macro_area = sum(areas[m] * n for m, n in masters.items() if m.startswith("fake"))
    flops = total["flop"]

    lines = []
    lines.append(f"Netlist: {netlist}")
    lines.append("")
    lines.append("Cells by unit")
    lines.append("")
    header = f"{'unit':<14}{'cells':>9}{'flops':>8}{'gates':>7}{'macros':>8}{'area um2':>12}"
    lines.append(header)
    lines.append("-" * len(header))
    for unit in sorted(units, key=lambda u: -units[u]["cells"]):
        counts = units[unit]
        lines.append(f"{unit:<14}{counts['cells']:>9}{counts['flop']:>8}{counts['clock_gate']:>7}"
                     f"{counts['macro']:>8}{unit_area[unit]:>12.1f}")
    lines.append("-" * len(header))
    lines.append(f"{'total':<14}{total['cells']:>9}{flops:>8}{total['clock_gate']:>7}"
                 f"{total['macro']:>8}{std_area + macro_area:>12.1f}")
    lines.append("")
    lines.append(f"Standard-cell area: {std_area:.1f} um2; macro area: {macro_area:.1f} um2")
    lines.append("")
    lines.append("Vt mix (standard cells)")
    lines.append("")
    std_cells = sum(vt_count.values())
    for vt in ("LVT", "RVT", "SLVT"):
        share = 100.0 * vt_count[vt] / std_cells if std_cells else 0.0
        area_share = 100.0 * vt_area[vt] / std_area if std_area else 0.0
        lines.append(f"{vt:<6}{vt_count[vt]:>9} cells {share:5.1f}%   {vt_area[vt]:>10.1f} um2 {area_share:5.1f}%")
    lines.append("")
    lines.append("Flip-flops by cell")
    lines.append("")
    for master, count in sorted(masters.items()):
        if kind_of(master) in ("flop", "clock_gate"):
            lines.append(f"{master:<28}{count:>8}")
    lines.append("")
    needed = math.ceil(flops / MAX_CHAIN)
    lines.append(f"Scan: {flops} flip-flops; at most {MAX_CHAIN} a chain needs {needed} chains "
                 f"(one more for the register clock's domain); {chains_given} scan ports given.")
    pathlib.Path(out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
