DMT integration notes
=====================

The chip takes ``dmt`` as a hard block, 96 instances. These notes tell an integrator
what the block's hand-off views hold and what the chip owes the block. The block's
function, ports and timing targets are in the DMT specification and the DMT interface.

Figures below come from the routed layout of commit d6a94a1 (LANES = 1, THREADS = 4),
from which the committed hand-off views were written. This layout is release 1.1
(commit d52989d), whose release run rebuilt the same views. Release 1.0 (commit
1f62f9e) is an earlier layout and keeps its own views at that commit. Sign-off's
figures come from the whole sign-off run of this layout.

Hand-off views
--------------

``make handoff`` writes every view from the routed database that sign-off judges
(build/flow/6_1_final.odb), into build/handoff/. ``make handoff-views`` copies the
LEF, both Liberty files and the pin order table to views/ and doc/ for a commit; the
sign-off configuration compares the committed copies with the built ones at every
whole run.

==================== ======================= ==============================================
View                 File (build/handoff/)   Content
==================== ======================= ==============================================
Layout               dmt.gds                 the flow's GDS stage: the kit's layer map,
                                             filler cells in every free site; SRAMs as
                                             empty cells (see SRAM views); top cell
                                             dmt, database unit 0.00025 um
Abstract             dmt.lef (views/)        outline, 1,409 signal pins, VDD and VSS on M7,
                                             obstructions on M1 to M7
Timing, SS           dmt_ss.lib (views/)     0.63 V, 100 C; one cell ``dmt``
Timing, FF           dmt_ff.lib (views/)     0.77 V, 0 C; one cell ``dmt``
Netlist              dmt.v                   logic cells only: no fillers, no taps
Physical netlist     dmt_physical.v          every instance, fillers and taps too, with
                                             the supply connections
Parasitics           dmt_ss.spef,            each corner's session's extraction
                     dmt_ff.spef
Constraints          dmt_func.sdc,           the block's constraints of each mode, each
                     dmt_shift.sdc           budget's reference register resolved (SS)
Pin order            pin_order.rst (doc/)    Pin order of the DMT block
==================== ======================= ==============================================

The kit's extraction rules hold one RC corner, so both SPEF files hold the same
wires; their values differ in the last digits on a few nets between the two sessions.

``make handoff-check`` holds the views to each other (Timing models), and
``make handoff-review`` reads them as a new integrator does; what that review tried and
saw is the run record Hand-off review (runs).

Outline and pins
----------------

The outline is 355.968 um by 239.760 um, origin at the lower left corner, class
BLOCK. The block has no east pin.

====== ======= ====== ========================= ====================================
Edge   Pins    Layer  Span along the edge (um)  Ports
====== ======= ====== ========================= ====================================
west   644     M4     5.052 to 129.564 (y)      req_*, hit_*
north  562     M5     89.148 to 350.556 (x)     l1_*
south  203     M5     5.052 to 333.564 (x)      reg_*, rclk, rst_n, scan_*, clk
east   0       --     --                        --
====== ======= ====== ========================= ====================================

A signal pin is one rectangle on the die's edge, 0.084 um deep and 0.024 um wide, on
M4 (west) or M5 (north, south). The order of every pin along its
edge, with its offset and layer, is the table of Pin order of the DMT block, which
``make handoff`` generates from the LEF. The pin order is fixed: the sign-off
configuration fails a whole run whose rebuilt LEF or pin order table differs from the
committed one.

Obstructions
~~~~~~~~~~~~

The LEF blocks each layer that the block uses over the whole outline: M1 to M7, and the
kit's threshold-voltage layers (LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP). The pin shapes lie
inside the M4 and M5 obstructions; a top reaches each pin from outside the outline, as
the routing trial of the hand-off review does. M8 and M9 hold no shape of the block.

Clocks
------

=========== ====================== ============================================
Clock       Pin                    Period (func, shift)
=========== ====================== ============================================
clk         south, x = 333.564 um  0.952 ns, 10.0 ns
rclk        south, x = 307.548 um  4.0 ns, 10.0 ns; asynchronous to clk
=========== ====================== ============================================

clk enters at the southeast corner: its pin is 22.404 um from the east end of the
south edge. The tree inside the block is a designed trunk with the tree builder below
it, in SLVT buffers (DMT specification, Clock tree):

=============== ==========================================================================
Part            In the routed layout
=============== ==========================================================================
Port            the clk pin drives BUFx24 clock_trunk_0 at (333.0, 3.0) um alone, over
                3.6 um of wire
Trunk           net clk_trunk_0, 203.0 um on M6 and M7, to the sink centroid
Centre          BUFx24 clock_trunk_1 at (193.5, 64.8) um; net clk_trunk_1, 340.7 um, to
                the four taps
Taps            BUFx24 clock_tap_0 to 3 at (90.0, 42.4), (139.2, 86.1), (287.2, 37.8)
                and (271.5, 93.4) um, on nets clk_trunk_tap0 to 3; 9,290, 9,288, 9,286
                and 9,284 clock pins (0.1% spread about the mean)
Below the taps  the tree builder's tree, with clock gates whose flops spread over 60 um
                cut into copies at their flops (112 copies of 85 gates); the SRAMs'
                clock pins hang on it; the ECO stage puts a BUFx6f midway to the far
                pins of a driver whose wire adds over 15 ps of slew at SS (two on
                this layout), then delays the earliest pins by one BUFx6f each (269
                on this layout)
=============== ==========================================================================

Positions are the placed instances' lower left corners and wire lengths routed lengths
in the routed database. The clock report's tap groups span at most 52.1 ps each at SS.

Latency that the block presents
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mean arrival at the registers from an ideal edge at the clock pin, midway between
early and late (``make handoff``, FIGURE handoff_mean_arrival lines):

====== ========= =========
Clock  SS        FF
====== ========= =========
clk    322.4 ps  230.7 ps
rclk   46.5 ps   33.1 ps
====== ========= =========

The Liberty models carry the tree as min and max clock tree arcs on clk and rclk; at an
ideal edge (``make handoff-review``) clk reads 298.3 to 365.1 ps at SS and 210.3 to
257.4 ps at FF, rclk 43.7 to 48.2 ps and 31.0 to 34.5 ps, rising edge, the block's 5%
early and late derates included. The clock report, which drives the clk pin with the
specification's BUFx2 (DMT specification, Clocks and constraints), reads 322.1 to
374.1 ps at SS and 221.6 to 260.3 ps at FF over every flop and SRAM clock pin, skew
52.1 ps and 38.7 ps (``make clock-report``).

The port budgets count from the mean arrival, not from the clk pin (DMT specification,
Clocks and constraints): a neighbour is clocked from the same spine, and its launch and
capture share the tree's insertion. The chip's tree therefore reaches the dmt clk pin
322.4 ps (SS) or 230.7 ps (FF) ahead of the neighbour's registers. Every picosecond by
which the chip misses that balance comes out of a port budget, on the setup side in one
direction and on the hold side in the other.

Port budgets at the neighbour
-----------------------------

The block's constraints give each port group a budget outside the block, from the mean
arrival, with 30 ps of setup and 8 ps of hold uncertainty on top:

============================ ====== ========== ============ ===========================
Ports                        Edge   Clock      Budget, max  Meaning at the neighbour
============================ ====== ========== ============ ===========================
req_*, hit_*                 west   clk        380 ps       launch, logic and top wire
                                                            to a dmt input; dmt output
                                                            pin to capture, setup
                                                            included
l1_*                         north  clk        475 ps       the same
reg_*                        south  rclk       1.6 ns       the same on rclk
scan_in, scan_out 0 to 58    south  clk        380 ps       the same, in both modes
scan_in, scan_out 59         south  rclk       380 ps       the same, in both modes
============================ ====== ========== ============ ===========================

Every minimum budget is 0 ps: an input may change at the mean arrival, and the
neighbour holds against a dmt output that changes no earlier than the mean arrival.

The block's own side of each budget, from the routed block's port timing in the
hand-off check (``make handoff-check``, its block tables reduced by
scripts/port_budgets.py), in ps after the mean arrival, without uncertainty:

=========================== ======= ========= ========== =========== ===========
Ports                       Clock   Input     Input      Output      Output
                                    latest    holds to   latest      earliest
                                    (SS)      (FF)       (SS)        (FF)
=========================== ======= ========= ========== =========== ===========
req_*, hit_*                clk     +505.9    -31.7      +435.2      +68.3
l1_*                        clk     +623.2    -36.7      +330.1      +80.5
reg_*                       rclk    +3826.9   -40.6      +222.4      +62.4
scan_in, scan_out 0 to 58   clk     +624.1    -36.1      +415.6      +45.2
scan_in, scan_out 59        rclk    +3675.0   -123.6     +268.1      +106.8
=========================== ======= ========= ========== =========== ===========

Read for req_*: an input may reach its pin up to 505.9 ps after the mean arrival at SS,
against the 380 ps that the neighbour may use and the 30 ps of uncertainty. A req_* or
hit_* output changes at most 435.2 ps after the mean arrival, which leaves the
neighbour 952 - 435.2 - 30 = 486.8 ps against its 380 ps.

scan_en and rst_n carry no budget of this kind:

* scan_en is held at 0 by case analysis in functional mode and at 1 in shift mode. Its
  buffer tree needs it at the pin 1,897 ps before a capturing clk edge at SS, so it is
  timed only at the 10 ns of shift mode, where it leaves 8.10 ns. A top keeps it static
  in functional mode.
* rst_n is asynchronous (Reset).

Reset
-----

rst_n is asserted asynchronously and released through a two-flop synchroniser in each
clock domain (u_rst_sync_clk, u_rst_sync_rclk); the domains leave reset at different
times (DMT interface, Reset). The register port's request level into clk, its done
level back into rclk and reg_ack are held low by their own domain's synchronised reset,
which asserts with the fall of rst_n, so reg_ack is low from the fall of rst_n without
an rclk edge. The block's constraints give rst_n a maximum delay of one clk period
(952 ps) from the pin, without clock latency, and no hold check; a top routes it so.
In shift mode the tester holds rst_n inactive. The four flip-flops of the synchronisers
assert asynchronously and are on the scan chains: each keeps its cell and takes a scan
mux in front of D, stores the complement of its scan input as a scan flop does, and its
second stage follows its first on the chain (DMT specification, Reset, test and clock
gating).

Scan
----

================= ======= ============ ======================================
Chains            Clock   Flip-flops   Ports
================= ======= ============ ======================================
0 to 58           clk     629 to 630   scan_in[0:58], scan_out[0:58]
59                rclk    64           scan_in[59], scan_out[59]
================= ======= ============ ======================================

Hookup in shift mode: scan_en at 1, clk and rclk at 100 MHz, each chain's scan_in from
the chip's scan source and its scan_out to the chip's scan sink, with the budgets above.
Each link of a chain inverts (DMT specification, Reset, test and clock gating); the test
program takes each chain's length and inversion from the routed netlist, whose chains
``make scan-flush`` shifts and checks. Chain 59 shifts on rclk and the others on clk.
The block's shift constraints time both clocks at 10 ns. The routed netlist holds 57
chains of 629 and two of 630 on clk, 37,113 flip-flops, and 64 on rclk, so all 37,177
flip-flops of the block are on a chain (``make scan-flush``, chains.txt). The clock tree
stage reorders each chain's flip-flops and keeps its ports.

Supply
------

VDD and VSS are the block's M7 straps, 65 each, 0.544 um wide, upright from y = 2.151 um
to 237.609 um at a pitch of 5.4 um; each VSS strap stands 0.448 um west of a VDD
strap, the first pair at x = 2.888 um (VSS) and 3.880 um (VDD). Below M7 the block's
grid runs M6 across and M5 up, M5 at 1.08 um over the tags and register files and at
2.7 um in the bank channels (DMT specification, Power grid). The chip's grid on M8
and M9 lands on the M7 straps by its own vias; the block leaves M8 and M9 free over its
whole outline.

IR drop
~~~~~~~

The block's share of the static IR-drop budget is 3% per rail, from its M7 straps to
the cells (the block's locked limits, ir_drop_pct). Sign-off's ir check read
1.88% on VDD and 1.40% on VSS with every M7 strap a source, at
282.33 mW on the workload run, which makes 0.9202 steps a lane-cycle
(functional mode, TT). The drop of the chip's grid from its bumps to the M7 straps
comes on top of the block's share, and the chip's power is 96 times the block's figure.

Timing models
-------------

================ ==================== ============================================
Model            Corner               Use
================ ==================== ============================================
dmt_ss.lib       SS 0.63 V 100 C      setup
dmt_ff.lib       FF 0.77 V 0 C        hold
================ ==================== ============================================

* Each model is written in a session of its own, with only its corner's cells loaded,
  from the block's constraints without set_driving_cell (which would count the port's
  driver into every arc, the clock's too) and without the case analysis on scan_en, so
  that one model serves both modes; the top sets the mode.
* Interface timing only: setup and hold arcs of every timed input to clk or rclk,
  clock-to-output arcs of every output, min and max clock tree arcs, minimum period and
  pulse width on both clocks, pin capacitances and the 320 ps transition limit.
* The setup and hold arcs carry the block's derates (5% on cells and nets, 10% on the
  SRAMs); the clock-to-output arcs carry none and take the top's cell derate. A top
  with the block's 5% reproduces the routed block's own timing.
* No arc carries uncertainty; the top adds its own.
* The 61 reserved inputs that the block ignores (req_data[31:20], req_data[511:482],
  reg_wdata[31:13]) have no arc.
* No TT model is handed off.

Agreement with the routed block (``make handoff-check``): under the same reference
constraints, every port's setup and hold slack on the model lies within 1.08 ps of the
routed block's at SS and 0.57 ps at FF, against a tolerance of 3.90 ps (2 ps and 0.2%
of the clk period).

SRAM views
----------

The kit's SRAM macros (fakeram7_64x256, fakeram7_64x28, fakeregfile_128x64) have a
typical Liberty view only and an abstract LEF; they have no layout. Hence:

* Every figure that rests on an SRAM is an estimate: their arcs are the typical view at
  SS and at FF, with a 10% derate (DMT specification, Clocks and constraints), in the
  block's sign-off and in the models' arcs through them.
* The GDS holds each of the 31 SRAMs as an empty cell of its name, a placeholder for
  the macro's layout, which the chip's GDS must receive from the memory's supplier.
* Their power is the assumed figure of the locked limits (3.5, 2.0 and 0.8 mW a macro).

Known limits and open items
---------------------------

* Closure figures of this layout, from sign-off's whole run: setup +8.7 ps at SS,
  hold +7.9 ps at FF, shift setup +8.18 ns; the record run at d6a94a1 gave SIGNOFF
  PASS.
* The GDS is filled with filler cells in every free site, as the kit's sign-off asks;
  the kit's platform has no metal density fill, and the GDS has none.
* The LEF has no antenna figures for the pins; the top's antenna check does not see the
  block's gates.
* The LEF's obstructions cover the threshold-voltage layers over the whole outline.
* No TT timing model.
* Hold at the top: flat timing of a top with ASAP7 blocks read hold 4 to 6 ps worse
  inside a block than the block alone (sign-off's notes on closing). The block's hold
  margin at FF is +7.9 ps in sign-off's slack check of this layout.
* The forward-progress bound of the cache is claimed at LANES = 1 only, the block's
  setting (DMT specification, Forward progress).
* The L1 must reset with the clk domain and drop its outstanding responses. The block
  cannot detect a breach (DMT interface, L1 link).
