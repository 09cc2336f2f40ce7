#!/usr/bin/env python3
"""Static drop of one rail along each segment of the power grid, by hand
formulas, for the former strap plan, the present one and the present one in
the bank channels (specification, Power grid). The tables of that section
are this script's output.

Segments, from a cell or a macro up to the M7 straps, which sign-off feeds
along their whole length (the chip's M8 and M9 land on them):

  rows       M1 and M2 rails between M5 straps, the M2-M5 via stack, M5
             between M6 straps, the M5-M6 vias, M6 between M7 straps, the
             M6-M7 via array; current density J of the cells at the goal rate;
  macro      M5 straps over the macro (its M4 pins feed them along their
             length), the M5-M6 vias over it, M6 to the M7 straps, the M6-M7
             arrays; the macro's whole current.

A strap of resistance r a um that collects a current i a um between two
feeds L apart drops i L^2 r / 8 at its middle; collected from one end, i L^2
r / 2. The formulas ignore the spreading along the macros' M4 pins and M1
rails, so they err high.

Sheet and cut resistances are the kit's: the asap7 platform's layer RC
values, a wire's resistance a micron times the layer's minimum width (as
scripts/grid_goal_ir.tcl applies them): M1 1.268, M2 0.832, M5 0.463, M6
0.380 ohm a square; V2 and V3 17.2, V4 and V5 11.8, V6 8.2 ohm a cut.

The formulas describe a regular grid. They miss what the layout adds: rows
cut short by a macro's halo, fed from one side by a strap several microns
away (the bank channels), and M1 rails that join their M2 rails at few V1
cuts. The routed grid's solve (scripts/grid_goal_ir.tcl) and sign-off's ir
check decide; these tables only show how each segment moves with the plan.

Usage: grid_budget.py J_MEAN_UA_UM2 J_PEAK_UA_UM2 TAG_MA REGFILE_MA
(currents at the goal rate, from scripts/grid_power.py).
"""

import sys

RHO = {"M1": 1.268, "M2": 0.832, "M5": 0.463, "M6": 0.380}
CUT = {"V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8, "V6": 8.2}

RAIL_WIDTH = 0.018      # um, M1 and M2 rails
RAIL_SHARE = 0.54       # um of rows that one VDD rail feeds (half a row on each side, flipped rows)
STACK_CUTS = {"V2": 3, "V3": 2, "V4": 2}   # cuts of the M2-M5 stack at a rail under an M5 strap
V5_CUTS = 2             # M5-M6 via under a 0.120 um M5 strap
V6_CUTS = 28            # M6-M7 array, 4 x 7 cuts at 0.078 um pitch

# Strap plans: pitch of one rail's straps (um); widths below.
# "former" is the grid before commit 25a3ad9; "present" the core's rows now;
# "channels" the rows of the bank channels, whose M5 straps are twice as dense.
PLANS = {
    "former": {"m5": 5.4, "m6": 5.4, "m7": 10.8},
    "present": {"m5": 5.4, "m6": 5.4, "m7": 5.4},
    "channels": {"m5": 2.7, "m6": 5.4, "m7": 5.4},
}
M5_WIDTH, M6_WIDTH = 0.120, 0.288

# Small macros: width across the M5 straps, pin span along them (um), the M6
# straps of one rail over the pin span, and the length that an M5 strap
# collects from one side of its M6 feed (the tag's one M6 strap lies 0.51 um
# above its lowest pin; a register file has M6 straps every 5.4 um). M5
# strap counts of one rail are read off the layouts (the worst copy; at
# commit 25a3ad9 every tag has 14 and every register file 7).
MACROS = {
    "tag 64x28": {"width": 14.63, "span": 5.47, "m6_feeds": 1, "one_sided": 4.96,
                  "straps": {"former": 3, "present": 14}},
    "register file 128x64": {"width": 8.36, "span": 33.12, "m6_feeds": 6, "one_sided": None,
                             "straps": {"former": 1, "present": 7}},
}


def rows(plan, density_ua_um2):
    """Drop of each row segment (mV) at a current density in uA/um2."""
    j = density_ua_um2 * 1e-6
    p5, p6, p7 = plan["m5"], plan["m6"], plan["m7"]
    rail_r = 1.0 / (RAIL_WIDTH / RHO["M1"] + RAIL_WIDTH / RHO["M2"])
    stack_r = sum(CUT[v] / n for v, n in STACK_CUTS.items())
    return [
        ("M1 and M2 rails", j * RAIL_SHARE * p5 ** 2 * rail_r / 8),
        ("M2-M5 via stack", j * RAIL_SHARE * p5 * stack_r),
        ("M5 straps", j * p5 * p6 ** 2 * (RHO["M5"] / M5_WIDTH) / 8),
        ("M5-M6 vias", j * p5 * p6 * CUT["V5"] / V5_CUTS),
        ("M6 straps", j * p6 * p7 ** 2 * (RHO["M6"] / M6_WIDTH) / 8),
        ("M6-M7 arrays", j * p6 * p7 * CUT["V6"] / V6_CUTS),
    ]


def macro(plan_name, shape, current_ma):
    """Drop of each segment (mV) from a small macro's pins up to M7."""
    plan = PLANS[plan_name]
    i = current_ma * 1e-3
    straps = shape["straps"][plan_name]
    feeds = shape["m6_feeds"]
    per_strap = i / straps
    if shape["one_sided"]:
        m5 = per_strap * (RHO["M5"] / M5_WIDTH) * shape["one_sided"] / 2
    else:
        length = shape["span"] / feeds
        m5 = per_strap / feeds * (RHO["M5"] / M5_WIDTH) * length / 8
    v5 = i / (straps * feeds) * CUT["V5"] / V5_CUTS
    # Each M6 feed carries i / feeds. A macro's width holds at least
    # floor(width / p7) M7 straps of a rail, whatever its place (the tags of
    # bank 2 hold two at 5.4 um, the others three). Over two or more it
    # collects that current along the width between arrays p7 apart; with
    # fewer it is a point load midway between two arrays p7 apart.
    r6 = RHO["M6"] / M6_WIDTH
    p7 = plan["m7"]
    arrays = int(shape["width"] // p7)
    if arrays >= 2:
        m6 = i / feeds / shape["width"] * p7 ** 2 * r6 / 8
    else:
        m6 = i / feeds * r6 * p7 / 4
        arrays = 2
    v6 = i / (feeds * arrays) * CUT["V6"] / V6_CUTS
    return straps, [("M5 straps over the macro", m5), ("M5-M6 vias", v5), ("M6 to M7", m6), ("M6-M7 arrays", v6)]


def table(title, header, lines):
    width = [max(len(str(r[k])) for r in [header] + lines) for k in range(len(header))]
    rule = " ".join("=" * w for w in width)
    print(title)
    print()
    print(rule)
    print(" ".join(str(h).ljust(w) for h, w in zip(header, width)))
    print(rule)
    for line in lines:
        print(" ".join(str(v).ljust(w) for v, w in zip(line, width)))
    print(rule)
    print()


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__.split("Usage: ")[1].strip())
    try:
        mean, peak, tag_ma, regfile_ma = (float(x) for x in sys.argv[1:])
    except ValueError:
        sys.exit("grid_budget: the four arguments are numbers")

    names = [segment for segment, _ in rows(PLANS["former"], mean)]
    drops = {plan: (rows(PLANS[plan], mean), rows(PLANS[plan], peak)) for plan in PLANS}
    lines = []
    for k, name in enumerate(names):
        line = [name]
        for plan in PLANS:
            line += [f"{drops[plan][0][k][1] * 1e3:.2f}", f"{drops[plan][1][k][1] * 1e3:.2f}"]
        lines.append(tuple(line))
    totals = {plan: (sum(d for _, d in drops[plan][0]) * 1e3, sum(d for _, d in drops[plan][1]) * 1e3)
              for plan in PLANS}
    line = ["rows, total"]
    for plan in PLANS:
        line += [f"{totals[plan][0]:.2f}", f"{totals[plan][1]:.2f}"]
    lines.append(tuple(line))
    header = ["Segment"]
    for plan in PLANS:
        header += [f"{plan.capitalize()} mean", f"{plan.capitalize()} peak"]
    table(f"Rows at the goal rate (mV; mean {mean:g} and peak {peak:g} uA/um2)", tuple(header), lines)
    for plan in PLANS:
        print(f"FIGURE rows_{plan}_mean_mv {totals[plan][0]:.2f}")
        print(f"FIGURE rows_{plan}_peak_mv {totals[plan][1]:.2f}")
    print()

    for shape_name, current in (("tag 64x28", tag_ma), ("register file 128x64", regfile_ma)):
        shape = MACROS[shape_name]
        straps_former, former = macro("former", shape, current)
        straps_present, present = macro("present", shape, current)
        lines = [(n, f"{a * 1e3:.2f}", f"{b * 1e3:.2f}") for (n, a), (_, b) in zip(former, present)]
        total_former = sum(d for _, d in former) * 1e3
        total_present = sum(d for _, d in present) * 1e3
        lines.append(("total", f"{total_former:.2f}", f"{total_present:.2f}"))
        table(f"{shape_name} at {current:g} mA a rail (mV; M5 straps a rail: {straps_former} former, {straps_present} present)",
              ("Segment", "Former", "Present"), lines)
        key = shape_name.split()[0]
        print(f"FIGURE {key}_former_mv {total_former:.2f}")
        print(f"FIGURE {key}_present_mv {total_present:.2f}")
        print()


if __name__ == "__main__":
    main()
