First routed design: clock tree, routing and GDS
=================================================

Run
---

``make gds``, then ``make clock-report`` and ``make clock-report-bad``, at commit
4605bbe (the same figures at 10c7e0d), LANES = 1, SCAN_CHAINS = 44, THREADS = 4. The placed design is that of
``make place`` at 48bab71 (131,385 placed cells, +17.6 ps worst setup slack at SS
with ideal clocks). The tree is the kit's tree builder's, from the clk port at the
southeast corner; no designed trunk. Timing figures are worst slack in functional mode
(flow/dmt.sdc) with the 5% derates, SS and FF timed in one session.

Stages
------

Wall time and peak memory of each stage (``make times``), on the shared machine.

========== ======================================================== ======== ===========
Stage      Steps                                                    Time (s) Memory (GB)
========== ======================================================== ======== ===========
4_1_cts    logic guides off, macro clock buffers, tree, setup       62       2.43
           repair at SS, hold repair at FF
5_1_route  global route, repair at SS and FF, detailed route        186      4.05
           (133 s of it)
6_1_final  fillers, wiring and rule checks, DEF, netlist,           29       2.69
           extraction, SPEF
6_2_gds    GDSII stream                                             1        1.20
========== ======================================================== ======== ===========

Slack
-----

=========================== =========== =========== =========== ===========
Point                       Setup SS    Setup FF    Hold SS     Hold FF
=========================== =========== =========== =========== ===========
after the tree, unrepaired  -9.4 ps                             -43.4 ps
after the tree, repaired    +29.0 ps    +234.4 ps   +10.5 ps    +7.9 ps
global route, unrepaired    -48.3 ps                            -20.0 ps
global route, repaired      +11.7 ps    +226.8 ps   +15.5 ps    +8.1 ps
final, extracted            +12.5 ps    +263.6 ps   +13.4 ps    +2.9 ps
=========================== =========== =========== =========== ===========

The stages print setup at SS and hold at FF before repair, all four after it.

Clock
-----

Latency is midway between early and late arrival, from the clk port, on the final
extracted design (``make clock-report``, 6 of 6 checks pass):

====== ================ ============ ============= ============ ==========
Corner Sinks            Pins         Latency (ps)  Skew (ps)    Limit
====== ================ ============ ============= ============ ==========
SS     flops            26,048       292.4–341.3   48.9
SS     SRAM clock pins  35           296.2–329.2   33.0
SS     all              26,083       max 341.3     48.9         380 / 60
FF     flops            26,048       194.6–235.4   40.8
FF     SRAM clock pins  35           195.8–228.0   32.1
FF     all              26,083       max 235.4     40.8         380 / 60
====== ================ ============ ============= ============ ==========

* Tree: 1,761 clock buffers (SLVT, BUFx6f to BUFx24), 31 of them at macro clock
  pins; the tree builder's own figures for clk: latency 330.0–372.7 ps, skew 42.7 ps,
  largest slew at a register 77.5 ps, 71,772 um of wire; rclk 82.4–83.6 ps.
* Hold buffers: 17,804 (10,919 after the tree, 6,885 more at global route), 1,123.9
  of 21,349.2 um2 of cell area, 5.26% (limit 7%).
* ``make clock-report-bad`` (tests/cases/clock/bad_tree.tcl): the report fails 4 of
  6 checks, insertion 592.3 ps at SS, skew 498.6 ps at SS and 319.6 ps at FF, hold
  buffers 27.80%, as it must.

Routing
-------

* Global route: 588 gcell edges over the capacity less the 10% cut, 314 after
  repair, all with free tracks (the router's note GRT-9010; Implementation tools, Tool
  versions, names the tool behind each message prefix).
* Detailed route: 1,384 violations left after 4 rounds; the router ends with "this
  layout does not close" and names obstructions, pins and supply wires as the cause.
* Final rule check (``drt::check_drc``): 1,302 markers; 746 on M4, 224 on M2, 154 on
  M5. 778 lie in the lane's stack row and its channels (x 130 to 210 um, y 55 to
  115 um), 397 name VDD or VSS, 259 name a macro's obstruction (the abutting backs
  of record C and state B, and of the stack pairs).
* check_wiring: 103 faults.
* Wire: 1,646,185 um of signal and clock wire, on M2 to M7 only.

Settings tried
--------------

Each row is a stage run on the placed design named, 8 threads, figures from the
stage's FIGURE lines and the clock report (latency at SS).

==== ============================================ ============= ============ ===========
Run  Change                                       Latency (ps)  Skew (ps)    Hold area
==== ============================================ ============= ============ ===========
1    macro pins on the nearest ungated leaf net   336.6–651.9   315.3        3.03%
     (14f8ad0, after the tree)
4    a buffer at each macro's clock pins          315.0–515.0   200.0        4.97%
     (14f8ad0, after the tree)
6    logic guides removed before the tree         287.6–332.3   44.6         5.03%
     (14f8ad0, after the tree)
--   make gds at 13b84d5 (48bab71, routed)        286.6–358.2   71.6         8.95%
8    hold buffers HB1xp67 to HB4xp67 alone        283.2–350.3   67.1         5.39%
     (48bab71, routed)
10   tree skew limit 40 ps, hold margin 8 ps      292.4–341.3   48.9         5.26%
     (48bab71, routed)
==== ============================================ ============= ============ ===========

Designed trunk (flow/lib/trunk.tcl, clock_trunk in flow/dmt/clock.tcl): BUFx24
buffers from the clk port north, then west to the centroid of the port's 4,149
loads (188, 92 um), four taps at the quadrants' centroids, the trunk's nets on M6
and M7 with double width and spacing. After the tree, on the placed design of
48bab71, estimated, at SS:

============================================== ============= ========= ===========
Tree                                           Latency (ps)  Skew (ps) Hold area
============================================== ============= ========= ===========
the builder's own, from the port (kept)        322.2–363.7   41.6      3.39%
trunk, buffers 60 um apart, builder below      371.2–425.8   54.5      3.28%
trunk, buffers 150 um apart, builder below     306.0–374.2   68.2      3.23%
trunk, builder on the taps and the 1,063       315.5–672.2   356.8     7.75%
clock gates' nets alone (-clk_nets)
============================================== ============= ========= ===========

With its nets named, the builder does not balance the clock gates' branches
against the taps. Without them it keeps the trunk, adds a root buffer at the port
and balances the rest, but the trunk's levels come on top: no trunk met both
targets, so the flow keeps the builder's own tree.

Not kept: the clock nets held to M4 to M7 at global route (skew 69.0 ps routed,
hold area 6.33%); repair_clock_tree on the global routes (every round undone);
40% of M4 to M6 tracks kept over the lane macros at global route (stays: router
markers 1,539 to 1,267 on 14f8ad0).

Open
----

* Router violations: 1,384, most at the lane's stack macros, their narrow channels
  and the supply straps beside their pins, and at macros whose obstructions abut.
  The cure lies in the floorplan: wider stack channels and a gap between abutting
  macro backs.
* Designed trunk (specification, Clock tree): built as an option and compared
  (above); off, since the kit's tree alone meets insertion and skew at both
  corners and every trunk tried missed one of them.
* Hold at FF has 2.9 ps to spare after extraction against 8.1 ps at global route.
