Scan enable tree and scan reorder
=================================

Run
---

``make gds`` at commit b1d4bd0 (LANES = 1, SCAN_CHAINS = 44, THREADS = 4), then the
checks named in each row on that layout. The earlier figures are those of the clean
route (runs/route_drc.rst, layout of b9aa0be). Slack is the final stage's, on extracted
wires; setup at SS 0.63 V 100 C, hold at FF.

Causes
------

=========================================== ================================================
Finding (report)                            Cause
=========================================== ================================================
Scan enable slew 0.80 ns at SS, 159 pins    One tree of BUFx4 in groups of 24 sinks by place
over 0.32 ns (first whole sign-off run,     at every level: the upper buffers drove 24 loads
electrical)                                 spread over half the die; the tree is kept from
                                            repair as built
Hold buffers 6.87% of cell area, 16,817     Chains stitched by location before placement mix
of 23,898 on scan links (make               flops of different clock gates; 10,235 of the
hold-breakdown)                             10,467 buffered links crossed from one gate's
                                            branch to another's, the capturing flop clocked
                                            16.9 ps later on average at FF
9 wiring faults after the reorder (final    Rings of M1 on clock leaf nets, where a flop's
stage, check_wiring)                        clock pin and its wire close a loop
=========================================== ================================================

Changes
-------

* Scan enable tree (stitch stage): leaves of at most 20 SE pins in 16 um bins on
  BUFx6f, 12 leaves in 32 um bins on BUFx12f, 4 in 64 um bins on BUFx16f, then a spine
  of BUFx16f from the port; 1,778 buffers in all.
* Scan reorder (clock tree stage, after the tree and before repair): each chain keeps
  its flops, ports and domain; its flops are grouped by the clock net that drives
  them, the groups follow falling FF latency, and the next flop costs its distance
  plus 10 um for each ps of hold skew over 2 ps. The chain is traced again from its
  ports after the rewiring, and a mismatch stops the stage (make scan-reorder-bad).
* Route stage: the router's finishing pass opens rings of wire after detailed routing.

Before and after
----------------

===================================== ====================== ======================
Figure                                b9aa0be                b1d4bd0
===================================== ====================== ======================
Cells, routed                         150,264                136,620
Hold buffers                          23,898                 10,486
Hold-buffer area                      6.87%                  3.41%
Hold buffers on scan links            16,817                 694
Scan links with hold buffers          10,467 of 26,003       506 of 26,003
Scan wire at the tree (estimate)      158,981 um             83,305 um
Scan enable worst slew, SS            592.7 ps               172.0 ps
Setup slack, SS                       +12.1 ps               +8.9 ps
Hold slack, FF                        +4.4 ps                +6.7 ps
Insertion, SS / FF                    334.9 / 226.5 ps       338.9 / 235.4 ps
Skew, SS / FF                         45.2 / 39.4 ps         53.0 / 48.8 ps
Global-route edges over the reduced   745                    526
capacity, after repair
Router violations, rule markers,      0, 0, 0                0, 0, 0
wiring faults
===================================== ====================== ======================

Checks on the b1d4bd0 layout: check-route pass; clock-report 6 of 6; scan-enable-slew
pass (1,779 nets, 30,727 pins, none over 250 ps); check-vt pass (SLVT 7.71% of 137,061
standard cells); lane-stages 9 of 9; check-floorplan 20 of 20 (longest chain 606 flops).

The hold buffers that remain drive flop D pins (6,527), SRAM inputs (2,371), other
cell inputs (844, mostly AO32x1 B1) and scan inputs (694).

Skew rose by 8 ps at SS and 9 ps at FF with the new placement; it stays under the
60 ps target.
