#!/usr/bin/env python3
"""Makes the bad GDS of the hand-off review's bad case (make handoff-review-bad).

Usage: bad_gds.py OUT.gds

A top cell dmt with a shape on M9 (90/0) beyond the outline's east edge, and
one fakeram7_64x256 instance whose cell holds a shape: the review must fail
its extent, SRAM placeholder and M8/M9 checks.
"""
import sys

import klayout.db as kdb


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    layout = kdb.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("dmt")
    sram = layout.create_cell("fakeram7_64x256")
    m4 = layout.layer(40, 0)
    m9 = layout.layer(90, 0)
    sram.shapes(m4).insert(kdb.DBox(0, 0, 1, 1))
    top.shapes(m9).insert(kdb.DBox(350.0, 10.0, 360.0, 20.0))
    top.insert(kdb.DCellInstArray(sram.cell_index(), kdb.DTrans(kdb.DVector(10.0, 10.0))))
    layout.write(sys.argv[1])
    print(f"bad_gds: {sys.argv[1]}: a shape on M9 past the east edge, a non-empty fakeram7_64x256")


if __name__ == "__main__":
    main()
