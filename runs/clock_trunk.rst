Clock trunk
===========

Run
---

``make THREADS=4 gds`` at commit 3f85a3f (LANES = 1, SCAN_CHAINS = 44, THREADS = 4)
from synthesis on, then ``make clock-report check-route hold-breakdown`` and ``signoff
run signoff/dmt.toml --only slack,clocks,electrical -j 4 --out
build/signoff/trunk_check`` on that layout. The placed design is that of 686bc9f: the
flow files before the clock tree stage are unchanged since, and ``make place`` writes
its placed timing excerpt unchanged (132,327 placed cells, +8.8 ps setup at SS, ideal
clocks). Clock figures are the clock report's, on the final stage's extraction, over
26,083 flop and SRAM clock pins; slack is sign-off's unless a row says otherwise.

Trunk
-----

The clk port's root buffer drives BUFx24 clock_trunk_0 at the port, whose net runs
unbuffered 180.4 um (106.1 um on M6, 74.2 um on M7) at double spacing to BUFx24
clock_trunk_1 at the sink centroid (229.0, 76.4) um. That buffer drives four BUFx24
taps, each at the centroid of its quarter of the sinks, with 6,028, 6,028, 5,775 and
5,761 clock pins behind them (4.5% spread). The tree builder starts at the port, keeps
the trunk and builds below the taps at a 25 ps skew limit (specification, Clock tree).

Failing paths seen
------------------

The same trunk with its nets named after their cells (clock_trunk_0, clock_branch_1_N:
the files of commit 8175989) failed sign-off's slack check on hold: 10 of 58,723
endpoints at FF by up to -11.3 ps (0.058 ns in all), 3 at TT by up to -3.2 ps, in both
modes. The stage figures of that layout and of this run's agree to the last digit
(135,548 cells, 8,717 hold buffers, +9.2 ps setup at SS and +0.4 ps hold at FF at the
final stage). The worst five at FF, from sign-off's hold report (func, FF):

======== ========================================= ============================== ======= =======
Slack    Launch flop                               Capture pin                    Launch  Capture
                                                                                  clock   clock
======== ========================================= ============================== ======= =======
-11.3 ps g_lane[0].u_lane.stage2_step_q[9]         u_miss.fill_data[108] SI       137.8   175.1
-9.7 ps  u_contexts.g_context[41].t_best_q[29]     g_context[11].t_best_q[25] SI  133.3   173.7
-8.2 ps  u_contexts.g_context[44].hit_q            g_context[12].hit_q SI         134.4   172.5
-6.4 ps  u_miss.fill_data[38]                      g_bank[3] way 0 data_low SRAM  132.9   --
-6.1 ps  u_contexts.g_context[41].t_best_q[9]      g_context[18].t_best_q[0] SI   133.4   172.5
======== ========================================= ============================== ======= =======

Clock arrivals in ps, early at launch and late at capture. In all five, launch and
capture hang on the same tap (tap 3) and the scan link is a bare QN to SI wire of
31 to 34 ps. Each launch flop sits behind a clock gate two levels below the tap; each
capture flop four to five levels below it, 37 to 40 ps later.

Cause
-----

Sign-off's timer read the trunk's and taps' wires as absent. Its log gives 1,001
warnings that a SPEF node clock_trunk_1:73, clock_branch_1_3:49 and so on is no pin of
the cell of that name: the nets bore the names of the cells that drive them, and a node
NAME:N of such a net is looked up as pin N of cell NAME and dropped (nodes per net:
clock_trunk_0 45, clock_trunk_1 57, taps 93, 366, 153 and 286). The same path in the
flow's timer, on the flow's own extraction:

=============================================== ============== ==============
Point on the launch clock, FF, ps               Flow's timer   Sign-off
=============================================== ============== ==============
clock_trunk_0 output net, load                  23.4 fF        2.3 fF
clock_trunk_1 (trunk wire and cell)             43.6           13.9
tap 3 to the launch clock gate (tap wire)       40.9           10.7
Launch clock at the flop                        216.1          137.8
Capture clock at the flop                       238.9          175.1
Common-path pessimism removed                   15.3           8.4
Hold slack, stage2_step_q[9] to fill_data[108]  +10.9          -11.3
=============================================== ============== ==============

With the tap wire gone, a clock gate right on tap 3 came 30 ps early against flops
deeper in the same tap's subtree, and the shorter common path left less pessimism to
remove. The flow's hold repair saw these links at +6.3 to +10.9 ps after extraction and
had nothing to mend. Not the cause:

* The scan reorder: every failing link stays inside one tap's group, so keeping links
  within a tap group changes none of them.
* The flow's hold margin: the flow's own timer held these links 6 to 11 ps above zero;
  no margin in the flow reaches a wire that sign-off does not see.
* The FF extraction: sign-off's FF extraction holds 23.2 fF for the trunk net, as the
  flow's does (21.1 fF); only the reading of its nodes failed.

Fix
---

Trunk, branch and tap nets take names apart from their cells: clk_trunk_N for the
trunk, clk_trunk_branch_L_N for branch levels, clk_trunk_tapN for the taps (cells
clock_trunk_N, clock_branch_L_N, clock_tap_N). The clock tree stage's trunk check fails
on a trunk net that bears a cell's name, and on fewer than four or more than eight
nets named clk_trunk_tapN (``make trunk-bad``). No margin, target or exception
changed.

Before and after
----------------

The builder's own tree from the port stands in two layouts: before the scan reorder
(b9aa0be) and after it (b1d4bd0, the layout that the whole sign-off run judged).

============================= ============ ============ ============== ==============
Figure                        Builder's    Builder's    Trunk, nets    Trunk, nets
                              tree         tree         named after    named apart
                              (b9aa0be)    (b1d4bd0)    cells          (3f85a3f)
                                                        (8175989)
============================= ============ ============ ============== ==============
Insertion, SS                 334.9 ps     338.9 ps     347.3 ps       347.3 ps
Insertion, FF                 226.5 ps     235.4 ps     236.5 ps       236.5 ps
Skew, SS                      45.2 ps      53.0 ps      39.3 ps        39.3 ps
Skew, FF                      39.4 ps      48.8 ps      28.5 ps        28.5 ps
Hold buffers                  23,898       10,486       8,717          8,717
Hold-buffer area              6.87%        3.41%        2.75%          2.75%
Routed cells                  150,264      136,620      135,548        135,548
Setup, SS, final stage        +12.1 ps     +8.9 ps      +9.2 ps        +9.2 ps
Hold, FF, final stage         +4.4 ps      +6.7 ps      +0.4 ps        +0.4 ps
Worst setup, SS, sign-off     --           +21.0 ps     --             +19.8 ps
Worst hold, FF, sign-off      --           +5.8 ps      -11.3 ps       +1.7 ps
Worst hold, TT, sign-off      --           --           -3.2 ps        +13.8 ps
============================= ============ ============ ============== ==============

Sources: b9aa0be and b1d4bd0 from the run Scan enable tree and scan reorder
(``make gds``, ``make clock-report``, ``make hold-breakdown`` at each commit); the
b1d4bd0 sign-off figures from the run Whole sign-off run on the routed layout. The
8175989 sign-off figures come from a slack and electrical run on its layout (``signoff
run signoff/dmt.toml --only slack,electrical``); its clock and stage figures equal
this run's to the last digit. The 3f85a3f figures are this run's (Run, above).

Against the builder's tree of b1d4bd0 the trunk adds 8.4 ps of insertion at SS and
1.1 ps at FF, takes 13.7 ps of skew off at SS and 20.3 ps at FF, and 1,769 hold
buffers (0.66 points of cell area) off. Sign-off's worst setup at SS is 1.2 ps lower.

Checks on the 3f85a3f layout
----------------------------

============================= ===============================================================
Check (command)               Result
============================= ===============================================================
make clock-report             6 of 6: insertion 347.3 ps at SS (latest: a stack register
                              file's rclk), 236.5 ps at FF; skew 39.3 ps at SS, 28.5 ps at
                              FF; 0 of 26,083 pins without the clk edge; hold buffers 8,717,
                              577.7 of 21,022.0 um2 = 2.75%
make check-route              pass: 0 router markers, 0 wiring faults; final stage setup
                              +9.2 ps at SS, hold +23.5 ps at SS and +0.4 ps at FF
make hold-breakdown           hold buffers on flop D pins 5,489 (63.0%), SRAM inputs 1,621,
                              other cell inputs 862, scan inputs 699, mixed 46; 546 of
                              26,003 flop-to-flop scan links buffered, all across two
                              clock gates or leaves (none on one leaf)
make trunk-bad                pass: the trunk check stops the clock tree stage on the bad
                              case's four faults (3 tap nets, a tap net named after its
                              cell, the port driving 2 pins, taps spread 202.8%)
signoff slack                 PASS, 42 of 42 items: worst setup +19.8 ps at SS (func,
                              u_step.stage8_stored[451] to stage9[112]); worst hold +1.7 ps
                              at FF (func and shift, scan_in[8] to
                              u_setup.u_div.stage_carry[3][0] SI), +13.8 ps at TT, +23.8 ps
                              at SS
signoff electrical            PASS, 13 of 13 items
signoff clocks                PASS, 16 of 16 items (3,755 s): mean clk arrival 330.3 ps at
                              SS, 228.4 ps at FF; clock skew 40.8 ps; port skew 24.6 ps;
                              clock-pin slew 47.86 ps
============================= ===============================================================

Sign-off's timer now reads the trunk's wires: its logs hold no SPEF warning (the only
warnings are the six of STA-1010, no common period of clk and rclk; Implementation tools, Tool versions, names the tool behind each message prefix), and its FF SPEF
carries 920 lines of the clk_trunk nets.

Open
----

* Hold at FF has 1.7 ps of sign-off margin, on a port path: scan_in[8]'s budget counts
  from the reference flop g_lane[0].u_lane.stage5_row_a[138] (early clock 212.0 ps, tap
  1), and it captures at u_setup.u_div.stage_carry[3][0] SI (late clock 256.7 ps, tap 0,
  five levels below u_setup's clock gate); hold repair left two inverters on it. The
  trunk's wires are on both clock paths (clock_trunk_1, 47.5 ps early and 53.7 ps late).
  Next: l1_rsp_data[98] and [462] at +3.1 and +4.4 ps. The flow's final stage holds FF
  at +0.4 ps.
* The paths that touch the SRAMs are estimates: their timing views are typical only
  (sign-off's note).
* Not run on this layout: the other sign-off checks (lvs, drc, routing, parasitics,
  corners, sdc, gatesim and the rest), equiv, scan-flush, check-vt and lane-stages.
