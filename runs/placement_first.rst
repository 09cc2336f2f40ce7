First placements
================

Two lanes
---------

The first placement ran at LANES = 2 on the first netlists (229,295 placed cells,
68.5% utilization). Worst setup slack at SS was -366.2 ps with ideal clocks, TNS
-65,590 ps. The worst paths were the miss table's L1 request parity behind a bank's
victim bit (-366 ps, a chain of full-adder cells used as XOR gates and long wires
from bank 0), the setup unit (-130 ps), the lanes (-94 and -104 ps) and the secant
unit (-91 ps).

Fixes that followed:

* The full-adder cell is barred in synthesis and repair: it served as a slow XOR and
  majority gate on the step datapath and the parity trees (100 to 140 ps a stage).
* Each bank's logic is held to a region over its own columns and channel.
* LANES = 1 after the first synthesis of all units (synthesis_size.rst).

One lane
--------

At LANES = 1 (commit 399c253) placement met SS with +16.6 ps, TNS 0, 62.5%
utilization, 139,495 placed cells. Global routing at placement used 22% of the
routing resources with no overflow; its tightest spot was 122% of what detailed
routing can fill at the lane's state-macro channel, which the next floorplan widened.

Scan swap
---------

The equivalence check of the placed netlist with the RTL failed at the first output
compared (reg_ack): every scan flop held the complement of its RTL register. The swap
script had taken the scan flop to store D, where the kit's Liberty gives both the plain
and the scan flop QN = not D. The swap now keeps D as it was. That removed 14,595
inverters and 4,239 gate changes; placed cells fell to 131,879 and the worst slack
was +11.7 ps. The placed netlist then proved equal to the RTL (make equiv, 41 s,
3.15 GB).

Worst path after the fix (runs/dmt_place_timing.txt)::

    Startpoint: u_secant.u_divide (carry-save residual, stage 1 of the folded divider)
    Endpoint:   u_secant.u_divide.g_twice[1].carry_stored[9]
    data arrival 882.0 ps, required 893.7 ps, slack 11.7 ps (MET)

Not run: the clock tree, hold at FF, routing.
