#!/usr/bin/env python3
"""Vt share check of a flat netlist (specification target: SLVT share of
cells at most 35%).

Reads every cell instance of the netlist, takes each cell's area from the
SS Liberty files as the cell count does (tools/count_cells.py), and prints
the Vt mix of the standard cells by count and by area. The share judged is
the SLVT share of standard cells by count.

Cells without a Liberty view are the kit's physical cells (taps, fillers,
decaps): they are listed apart and stay out of the shares. A cell that is
neither in the Liberty files nor a physical cell fails the check, since its
Vt and area are unknown.

Usage: check_vt.py NETLIST LIBERTY_DIR [LIMIT_PERCENT]

Exits 1 when the SLVT share is over the limit, when the netlist is missing,
holds no standard cell, or holds a cell of unknown master.
"""

import collections
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "tools"))
import count_cells  # noqa: E402  (the cell count's parser and Liberty areas)

LIMIT_PERCENT = 35.0

# Cells of the kit that hold no logic and have no Liberty view.
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")

# Words that the instance pattern also matches in a netlist's declarations.
NOT_CELLS = ("module", "input", "output", "inout", "wire", "assign")


def read_cells(netlist):
    """Masters of every instance in the netlist, counted."""
    masters = collections.Counter()
    with open(netlist) as text:
        for line in text:
            match = count_cells.INSTANCE.match(line)
            if not match:
                continue
            master = match.group(1)
            if master in NOT_CELLS:
                continue
            masters[master] += 1
    return masters


def fail(message):
    print(f"FAIL vt_share: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) not in (3, 4):
        print(__doc__)
        sys.exit(1)
    netlist, lib_dir = sys.argv[1:3]
    limit = float(sys.argv[3]) if len(sys.argv) == 4 else LIMIT_PERCENT

    if not pathlib.Path(netlist).is_file():
        fail(f"no netlist at {netlist}")
    areas = count_cells.read_areas(lib_dir)
    if not areas:
        fail(f"no Liberty area read from {lib_dir}")
    masters = read_cells(netlist)

    vt_count = collections.Counter()
    vt_area = collections.Counter()
    physical = collections.Counter()
    macros = collections.Counter()
    unknown = collections.Counter()
    for master, count in masters.items():
        if master.startswith(PHYSICAL_PREFIXES):
            physical[master] += count
        elif master not in areas:
            unknown[master] += count
        elif count_cells.kind_of(master) == "macro":
            macros[master] += count
        else:
            vt = count_cells.vt_of(master)
            vt_count[vt] += count
            vt_area[vt] += count * areas[master]

    std_cells = sum(vt_count.values())
    std_area = sum(vt_area.values())

    print(f"Netlist: {netlist}")
    print(f"Standard cells: {std_cells}, {std_area:.1f} um2; "
          f"macros: {sum(macros.values())}; physical cells (no Liberty view, not in the shares): "
          f"{sum(physical.values())}")
    print("")
    print(f"{'Vt':<6}{'cells':>9}{'share':>8}{'area um2':>12}{'share':>8}")
    for vt in ("LVT", "RVT", "SLVT"):
        share = 100.0 * vt_count[vt] / std_cells if std_cells else 0.0
        area_share = 100.0 * vt_area[vt] / std_area if std_area else 0.0
        print(f"{vt:<6}{vt_count[vt]:>9}{share:>7.1f}%{vt_area[vt]:>12.1f}{area_share:>7.1f}%")
    print("")

    if unknown:
        listed = ", ".join(f"{m} ({n})" for m, n in unknown.most_common(5))
        fail(f"{sum(unknown.values())} cells of masters without a Liberty view: {listed}")
    # A Vt outside the kit's three flavours: a suffix the count does not know.
    if vt_count["macro"]:
        fail(f"{vt_count['macro']} standard cells without a Vt suffix")
    if std_cells == 0:
        fail(f"no standard cell found in {netlist}")

    slvt_share = 100.0 * vt_count["SLVT"] / std_cells
    detail = (f"SLVT {vt_count['SLVT']} of {std_cells} standard cells = {slvt_share:.2f}%, "
              f"at most {limit:.0f}%")
    if slvt_share > limit:
        fail(detail)
    print(f"PASS vt_share: {detail}")


if __name__ == "__main__":
    main()
