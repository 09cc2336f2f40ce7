#!/usr/bin/env python3
"""Makes the bad views of the hand-off check's bad case (make handoff-check-bad).

Usage: bad_views.py HANDOFF_DIR BAD_DIR

* BAD_DIR/dmt.lef: the block's LEF abstract without the pin hit_data[7], so
  that the LEF lists one port fewer than the netlist and the models.
* BAD_DIR/swapped/dmt_ss.lib: the FF model under the SS model's name, as a
  view mixed up at hand-off would be; every arc is far from the routed block's
  SS timing.

Fails when a view to damage is missing or the pin is not in the LEF.
"""
import os
import re
import shutil
import sys

PIN = "hit_data[7]"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    handoff, bad = sys.argv[1], sys.argv[2]
    os.makedirs(os.path.join(bad, "swapped"), exist_ok=True)
    with open(os.path.join(handoff, "dmt.lef")) as handle:
        text = handle.read()
    pattern = re.compile(r"^\s*PIN " + re.escape(PIN) + r"\n.*?^\s*END " + re.escape(PIN) + r"\n", re.M | re.S)
    damaged, count = pattern.subn("", text)
    if count != 1:
        sys.exit(f"bad_views: {PIN} found {count} times in the LEF; once expected")
    with open(os.path.join(bad, "dmt.lef"), "w") as handle:
        handle.write(damaged)
    shutil.copyfile(os.path.join(handoff, "dmt_ff.lib"), os.path.join(bad, "swapped", "dmt_ss.lib"))
    print(f"bad_views: {bad}/dmt.lef without {PIN}; {bad}/swapped/dmt_ss.lib is the FF model")


if __name__ == "__main__":
    main()
