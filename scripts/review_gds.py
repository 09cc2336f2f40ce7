#!/usr/bin/env python3
"""Hand-off review, stream side: the block's GDS read alone, as an integrator
first reads it, against the integration notes (Hand-off views; SRAM views).

Usage: review_gds.py DMT.gds DMT.lef

Checks: one top cell named dmt whose extent is the LEF's outline; the SRAM
masters present as empty cells (placeholders), one a master in use; no shape
on M8 or M9. Prints SEEN lines, one PASS or FAIL line a check and
'N passed, M failed'; exits 1 on any failure.
"""
import re
import sys

import klayout.db as kdb

SRAMS = ("fakeram7_64x256", "fakeram7_64x28", "fakeregfile_128x64")
# The kit's layer map: M8 and M9 are layers 80 and 90 (datatype 0 for drawing).
UPPER = {"M8": 80, "M9": 90}

passed = failed = 0


def verdict(name, ok, detail):
    global passed, failed
    if ok:
        passed += 1
    else:
        failed += 1
    print(f"{'PASS' if ok else 'FAIL'} {name:<24} {detail}")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    gds, lef = sys.argv[1], sys.argv[2]
    with open(lef) as handle:
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
    width, height = float(size.group(1)), float(size.group(2))
    layout = kdb.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    print(f"SEEN {len(tops)} top cell(s) {tops[:3]}, {layout.cells()} cells, dbu {layout.dbu} um")
    verdict("top_cell", tops == ["dmt"], f"top cells {tops[:3]}; notes: dmt")
    top = layout.cell("dmt") if "dmt" in tops else None
    if top is not None:
        box = top.dbbox()
        print(f"SEEN dmt extent {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um")
        inside = box.left >= -0.001 and box.bottom >= -0.001 and box.right <= width + 0.001 and box.top <= height + 0.001
        verdict("extent", inside, f"shapes within {width:.3f} x {height:.3f} um (the LEF's outline)")
        used = {}
        for inst in top.each_inst():
            name = inst.cell.name
            if name in SRAMS:
                used[name] = used.get(name, 0) + 1
        print(f"SEEN SRAM instances {used}")
        empty = {}
        for name in SRAMS:
            cell = layout.cell(name)
            if cell is None:
                continue
            empty[name] = cell.bbox().empty()
        verdict("sram_placeholders", set(empty) == set(used) and all(empty.values()) and sum(used.values()) == 31,
                f"{sum(used.values())} SRAM instances of {len(used)} masters, empty cells {empty}; notes: 31, empty")
        upper = []
        for label, number in UPPER.items():
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                if info.layer == number and not top.begin_shapes_rec(index).at_end():
                    upper.append(f"{label} ({info.layer}/{info.datatype})")
        verdict("free_m8_m9", not upper, f"shapes on {upper or 'neither'}; notes: M8 and M9 free")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
