#!/usr/bin/env python3
"""Bad case for the Vt share check (scripts/check_vt.py): a copy of a netlist
with LVT and RVT cells renamed to their SLVT flavour, in netlist order, until
SLVT cells are TARGET percent of the standard cells (36% by default, just
over the 35% limit). Only cells whose SLVT flavour has a Liberty view are
renamed, so the copy stays readable by the check.

Usage: vt_bad_netlist.py NETLIST LIBERTY_DIR OUT [TARGET_PERCENT]
"""

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import check_vt  # noqa: E402  (its netlist reader, Liberty areas and Vt names)

count_cells = check_vt.count_cells


def slvt_of(master):
    """BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL; None for an SLVT cell."""
    for suffix in ("_L", "_R"):
        if master.endswith(suffix) and not master.endswith("_SL"):
            return master[: -len(suffix)] + "_SL"
    return None


def main():
    netlist, lib_dir, out = sys.argv[1:4]
    target = float(sys.argv[4]) if len(sys.argv) > 4 else 36.0
    areas = count_cells.read_areas(lib_dir)
    masters = check_vt.read_cells(netlist)

    std_cells = 0
    slvt = 0
    for master, count in masters.items():
        if master in areas and count_cells.kind_of(master) != "macro":
            std_cells += count
            if count_cells.vt_of(master) == "SLVT":
                slvt += count
    wanted = int(std_cells * target / 100.0) + 1
    if std_cells == 0:
        sys.exit(f"vt_bad_netlist: no standard cell in {netlist}")

    renamed = 0
    with open(netlist) as text, open(out, "w") as copy:
        for line in text:
            if slvt < wanted:
                match = count_cells.INSTANCE.match(line)
                if match:
                    fast = slvt_of(match.group(1))
                    if fast and fast in areas:
                        start = match.start(1)
                        line = line[:start] + fast + line[match.end(1):]
                        slvt += 1
                        renamed += 1
            copy.write(line)
    print(f"vt_bad_netlist: {renamed} cells renamed to SLVT; "
          f"{slvt} of {std_cells} standard cells = {100.0 * slvt / std_cells:.2f}% SLVT in {out}")


if __name__ == "__main__":
    main()
