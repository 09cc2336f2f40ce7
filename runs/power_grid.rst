Power grid at the goal rate
===========================

Runs
----

Every layout comes from ``make THREADS=4 gds`` (LANES = 1, SCAN_CHAINS = 44); every
sign-off run is ``signoff run signoff/dmt.toml -j 4 --only ...`` with its own --out
folder. The grid figures come from ``make grid-power`` and ``make grid-goal-ir`` with
GRID_RUN set to that run's folder.

========== =============================================================================
Layout     Runs
========== =============================================================================
b1d4bd0    M7 straps at 10.8 um. Figures of the run records "Whole sign-off run on the
           routed layout" and "Scan enable tree and scan reorder"; the flow's stages
           are unchanged from b1d4bd0 to 686bc9f.
25a3ad9    M7 at 5.4 um; tags and register files with M5 at 1.08 um. Flow files of
           25a3ad9 (be4798a changes their comments only). ``--only power,ir,placement
           --out build/signoff/grid``; the same with ``-D workload=test=sametri --out
           build/signoff/grid_sametri``; make grid-power and make grid-goal-ir on
           build/signoff/grid.
8954345    As 25a3ad9, and M5 at 2.7 um in the four bank channels. ``--only
           power,ir,placement,grid --out build/signoff/grid_channels``; ``-D
           workload=test=sametri --only power,ir --out
           build/signoff/grid_channels_sametri``; ``--only slack --out
           build/signoff/grid_channels_slack``; make grid-power and make grid-goal-ir
           on build/signoff/grid_channels.
========== =============================================================================

``make THREADS=4 gds`` at 66f1aad (comments changed in the grid's flow files) gives
the DEF and netlist of 8954345 byte for byte.

Two trial layouts were built and not committed:

* M5 at 2.7 um over the whole core (floorplan setting ``pdn_m5`` pitch 2.700, data
  macros included);
* the bank-channel copies of 8954345 without the stacks' M2 to M4 patches.

What-if solves regenerate the grid of the routed layout of 25a3ad9 with another
setting (the pdn stage's commands in one session, after the layout's supply wires
are deleted) and solve it at the goal rate's powers of build/signoff/grid, as make
grid-goal-ir does. The session scripts are not in the repository; the layouts they
make are not routable as they stand (the new supply wires cross signal wires) and
serve only the drop.

Findings
--------

=========================================== =============================================
Finding (run)                               Cause
=========================================== =============================================
Grid solve at the goal rate on 25a3ad9:     Rows of the bank channels, 16.43 um wide
5.49% VDD, 5.43% VSS; 436 pins over 3%,     between the data macros' and the tags'
all in the four bank channels; at most      keep-outs, with three or four M5 straps a
11 mV elsewhere (make grid-goal-ir)         rail at 5.4 um: a row's end lay up to 5.2 um
                                            from its first strap (bank 2, x 213.41 to
                                            218.65 um); the cells within 8 um by 4 um
                                            of the worst pin draw 20 uA/um2 at the goal
                                            rate
Moving the core's M5 straps (offset 0.6,    Each channel stands at another phase of the
1.0, 1.5, 2.2, 3.0 um): 4.68% to 6.40% at   5.4 um pitch (bank pitch 87.7 to 88.1 um): no
the goal rate (what-if)                     offset serves all four
M5 at 2.7 um over the whole core: 2.09%     Via stacks every 2.7 um on every rail of the
VDD, 2.00% VSS at the goal rate (what-if);  crossbar's rows, the die's most congested
routed, 526 router violations, 519 rule     (placement: 9.6% of the die over 100%)
markers, 12 wiring faults; 483 of the
markers at x 120 to 240 um, y 96 to 120 um
(trial)
Channel copies without patches: 6,956       The stack's M3 patches keep V2's and V3's
router violations, 6,576 of them Rect       M3 enclosures one rectangle; copies without
Only on M3 (trial)                          them left crosses on a rectangles-only layer
=========================================== =============================================

Change
------

flow/lib/pdn.tcl (8954345): after pdngen, every core M5 strap piece over a bank
channel's rows, with its V2, V3 and V4 stack, the stack's M2 to M4 patches and its V5
cuts, is copied 2.7 um west and east where the copy also lies over the channel's rows
and outside every macro's keep-out (13,521 shapes). M6 and M7 are unchanged.

Drop per rail
-------------

======================= ========================== ========== ======== ======== ===========
Layout                  Run                        Power (mW) VDD      VSS      Worst place
======================= ========================== ========== ======== ======== ===========
b1d4bd0                 sign-off, workload         244.8      2.95%    2.77%
25a3ad9                 sign-off, workload         244.67     1.880%   1.723%   bank 2
                                                                                channel
                        sign-off, sametri          249.73     1.864%   1.726%   bank 2
                                                                                channel
                        grid solve, now            244.67     2.187%   2.145%   bank 2
                                                                                channel
                        grid solve, goal rate      336.21     5.491%   5.427%   bank 1
                                                                                channel
8954345                 sign-off, workload         245.05     1.000%   0.975%   bank 2 tags
                        sign-off, sametri          250.15     0.999%   0.974%   bank 2 tags
                        grid solve, now            245.05     1.058%   0.974%   bank 0, 2
                                                                                channels
                        grid solve, goal rate      337.44     2.805%   2.504%   bank 0, 2
                                                                                channels
======================= ========================== ========== ======== ======== ===========

Margin against 3% on 8954345: at the goal rate 0.195 points (1.4 mV) on VDD and 0.496
points (3.5 mV) on VSS by the grid solve; at today's workload 2.000 and 2.025 points
by sign-off. The grid solve reads 5.8% above sign-off's VDD figure on 8954345 and 16%
above it on 25a3ad9, at the same worst place; the cause of the difference on 25a3ad9
is not found. The goal-rate power errs high (every unit's dynamic power times 2.655,
ungated registers' clock pins included).

Power at the goal rate
----------------------

make grid-power on build/signoff/grid_channels: 245.05 mW now, 337.44 mW at the goal
rate (cells 61.02 to 153.11 mW, macros 184.03 to 184.33 mW); 350.1 to 482.1 mA a rail
at 0.7 V; cells 4.26 uA/um2 on average over 51,400 um2 of rows and 15.31 uA/um2 at the
densest 10.8 um square. On build/signoff/grid (25a3ad9): 244.67 and 336.21 mW, 4.22
and 14.32 uA/um2. 57 cells (63 on 25a3ad9) have no unit: they draw under 0.01 mW.

Routing cost
------------

Final stage of make gds (router, rule markers, check_wiring; setup at SS 0.63 V 100 C,
hold at FF, on extracted wires); resources and usage from the placement's global
route.

==================================== ============ ============ ============ ============
Figure                               b1d4bd0      25a3ad9      8954345      M5 2.7 um
                                                                            everywhere
==================================== ============ ============ ============ ============
M7 resource at placement (tracks)    2,029,914    1,731,834    1,731,834    1,731,834
M5 resource at placement (tracks)    2,857,673    2,835,941    2,816,051    2,588,079
Global-route edges over the reduced  526          982          696          952
capacity, after repair
Router violations, markers, wiring   0, 0, 0      0, 0, 0      0, 0, 0      526, 519, 12
faults
Setup slack, SS                      +8.9 ps      +10.7 ps     -4.3 ps      +14.1 ps
Hold slack, FF                       +6.7 ps      +0.4 ps      +5.8 ps      +1.2 ps
Cells, routed                        136,620      132,702      134,794      134,952
Hold-buffer area                     3.41%        1.90%        2.88%        2.76%
==================================== ============ ============ ============ ============

On 8954345 three endpoints miss setup at SS, u_setup.u_rows.fields_n[81], [78] and
[53] (-4.3, -3.9 and -3.6 ps), in the setup unit by the request pins, far from the
bank channels: the channels' straps moved the placement, which moved these paths.
Sign-off's slack check on the same layout (``--only slack --out
build/signoff/grid_channels_slack``) passes 42 of 42: setup +11.4 ps at SS, hold +4.4 ps
at FF in functional mode. The final stage's own -4.3 ps fails make check-route, so
signoff/pending lists it as routed_setup_slack.

Not run
-------

* Routing, drc, lvs and the other layout checks of sign-off on 8954345 (the final
  stage's router check found 0 markers; the grid check passes 7 of 7).
* Power and ir on the b1d4bd0 layout: its figures are those of the whole sign-off
  run on it.
* A channel pitch between 2.7 and 5.4 um, denser straps over part of a channel only,
  and M7 back at 10.8 um with the channels' straps: not tried.

Weaknesses
----------

* The goal-rate power is the workload's scaled unit by unit, not a bench run at the
  goal rate: a design that reaches 0.90 steps a lane-cycle may place its power
  elsewhere (its setup unit works harder on each triangle change). The VDD margin at
  the goal rate, 1.4 mV, covers little such change.
* The macros' power is Liberty's plus the specification's estimates; sign-off notes
  that power and drop are estimates for that reason.
* The grid solve reads 16% above sign-off on the layout of 25a3ad9 and 6% above it on
  that of 8954345, with the same resistances and instance powers; the cause is
  not found.

On the signed-off layout
------------------------

The grid of 8954345, built on the design with the reset synchronisers' scan muxes, the
designed trunk and the forward-progress RTL (layout of 79282b1; runs, Closure of the
integrated layout, run G), routed with 0 router violations, 0 markers and 0 wiring
faults. Its whole sign-off run (``make signoff``; runs, Whole sign-off run of the
signed-off layout) and the grid step:

============================ ========== ========== ========== =========================
Case                         Power (mW) VDD        VSS        Run
============================ ========== ========== ========== =========================
sign-off ir, workload        245.88     1.21%      1.00%      whole run of 79282b1
grid solve, now              245.88     1.43%      1.11%      make grid-goal-ir
grid solve, goal rate        338.29     3.11%      2.30%      make grid-goal-ir with
                                                              the power script of
                                                              864e185
============================ ========== ========== ========== =========================

On this layout the solve reads 18% above sign-off at today's power, against 6% on the
layout of 8954345; the cause is not found. At the goal rate it puts VDD 0.11 points
over the 3% limit in a bank channel at (214.0, 146.6) um: the drop at the goal rate is
open on VDD by this estimate. The main line's own grid before this plan (M7 at
10.8 um) read 2.95% at the workload on the layout of b1d4bd0 and, by the same solve
on the layout of 38f53a6, 6.74% on VDD at the goal rate.
