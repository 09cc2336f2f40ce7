Hand-off review
===============

Release layout
--------------

Run
~~~

``make handoff-check handoff-review`` and their bad cases, in the own measures at
39dd81c (runs, Sign-off checks of the frame lookahead layout), on the views that ``make
handoff`` wrote from that layout (LANES = 1). The same targets ran on an equal build of de2e75e
before it; both gave the lines below. The committed views equal the built ones (check
rebuilt, 4 of 4).

What was seen
~~~~~~~~~~~~~

LEF abstract and routing trial::

    SEEN master dmt, class BLOCK, 355.968 um by 239.760 um
    SEEN 1409 signal pins, supply pins VDD VSS
    SEEN clk on the south edge at 333.564 um on M5, 22.404 um from the east end
    SEEN supply VDD: 65 shapes on M7
    SEEN supply VSS: 65 shapes on M7
    PASS outline, pin_edges, clock_entry, pin_order_table, supply_pins,
         obstructions_m1_m7, free_m8_m9: 7 passed, 0 failed
    PASS trial_routed (5 of 5), trial_wiring (0 faults), trial_rules (0 markers):
         3 passed, 0 failed

Liberty models::

    SEEN ss: cell dmt, 1137 inputs, 272 outputs
    SEEN ss: arc sets by role: width 2 period 2 {min clock tree path} 2
         {max clock tree path} 2 hold 1074 setup 1076 {Reg Clk to Q} 544
    SEEN ss: clk clock tree, rising edge 294.4 to 359.5 ps, falling edge 315.9 to 386.5 ps
    SEEN ss: rclk clock tree, rising edge 39.8 to 43.0 ps, falling edge 44.4 to 47.5 ps
    SEEN ff: clk clock tree, rising edge 212.3 to 262.7 ps, falling edge 227.8 to 285.6 ps
    SEEN ff: rclk clock tree, rising edge 27.6 to 30.2 ps, falling edge 27.9 to 30.5 ps
    10 passed, 0 failed

GDS::

    SEEN 1 top cell(s) ['dmt'], 291 cells, dbu 0.00025 um
    SEEN dmt extent 0.000 0.000 355.968 239.760 um
    SEEN SRAM instances {'fakeram7_64x28': 8, 'fakeram7_64x256': 19, 'fakeregfile_128x64': 4}
    4 passed, 0 failed

Hand-off check::

    PASS ports_netlist, ports_lef, ports_lib_ss, ports_lib_ff: 1409 port bits each
    PASS setup_ss   1346 ports; largest difference 1.05 ps at l1_req_data[33], within 3.90 ps
    PASS hold_ss    1345 ports; largest difference 1.29 ps at l1_req_data[33], within 3.90 ps
    PASS setup_ff   1346 ports; largest difference 0.55 ps at scan_out[50], within 3.90 ps
    PASS hold_ff    1345 ports; largest difference 0.66 ps at scan_out[0], within 3.90 ps

Bad cases, each failing as it must: the check fails ports_lef on a LEF without
hit_data[7] and setup_ss (602.55 ps at scan_en: block -775.06 ps, model -172.51 ps)
with the FF model read as the SS one; the review fails pin_order_table, cell_ss,
extent, sram_placeholders and free_m8_m9 on its bad views.

Against the layout of 79282b1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================== ======================== ========================
Figure                         79282b1                  release layout
============================== ======================== ========================
Signal pins                    1,377                    1,409 (60 scan chains)
North pins (first to last)     132.540 to 336.924 um    87.036 to 350.844 um
rclk pin (south)               310.044 um               307.932 um
Model clk tree, SS (rising)    291.4 to 354.7 ps        294.4 to 359.5 ps
Model clk tree, FF (rising)    198.5 to 258.1 ps        212.3 to 262.7 ps
Arc sets                       hold 1058, setup 1060,   hold 1074, setup 1076,
                               clock-to-output 512      clock-to-output 544
Largest model difference       0.85 ps (setup, SS)      1.29 ps (hold, SS)
GDS cells                      282                      291
============================== ======================== ========================

Findings
~~~~~~~~

* scan_en's setup slack at SS is -775.06 ps at an input delay of 0, so scan_en needs
  its pin 1,727 ps before a capturing clk edge. Its arcs suit shift mode only (10 ns,
  8.27 ns left), and in functional mode a top holds it at 0.
* The mean clk arrival from an ideal edge is 324.5 ps at SS and 234.6 ps at FF
  (``make handoff``, FIGURE handoff_mean_arrival lines).
* The LEF still has no antenna figures, and the obstructions still cover the kit's six
  threshold-voltage layers.

Layout of 79282b1
-----------------

Run
~~~

``make THREADS=4 handoff-check handoff-review`` and their bad cases
(``make THREADS=4 handoff-check-bad handoff-review-bad``) at 6bee822, on the hand-off
views that ``make handoff`` wrote from the routed layout of 79282b1, the layout that
the whole sign-off run judges (LANES = 1). The committed views (views/dmt.lef,
views/dmt_ss.lib, views/dmt_ff.lib, doc/pin_order.rst) equal the built ones byte for
byte. The tries are those of the 686bc9f section below, on the same scripts and the
same trial top.

What was seen
~~~~~~~~~~~~~

LEF abstract, against the notes (Outline and pins; Supply)::

    SEEN master dmt, class BLOCK, 355.968 um by 239.760 um
    SEEN 1377 signal pins, supply pins VDD VSS
    SEEN clk on the south edge at 333.564 um on M5, 22.404 um from the east end
    SEEN supply VDD: 65 shapes on M7
    SEEN supply VSS: 65 shapes on M7
    SEEN obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 RVTN RVTP SLVTN SLVTP
    PASS outline, pin_edges, clock_entry, pin_order_table, supply_pins,
         obstructions_m1_m7, free_m8_m9: 7 passed, 0 failed

Routing trial::

    SEEN clk routed to u_dmt/clk
    SEEN hd0 routed to u_dmt/hit_data[0]
    SEEN l1d0 routed to u_dmt/l1_req_data[0]
    SEEN ra0 routed to u_dmt/reg_addr[0]
    SEEN rq0 routed to u_dmt/req_data[0]
    PASS trial_routed (5 of 5), trial_wiring (0 faults), trial_rules (0 markers):
         3 passed, 0 failed

Liberty models, against the notes (Timing models; Clocks)::

    SEEN ss: cell dmt, 1121 inputs, 256 outputs
    SEEN ss: arc sets by role: width 2 period 2 {min clock tree path} 2
         {max clock tree path} 2 hold 1058 setup 1060 {Reg Clk to Q} 512
    SEEN ss: clk clock tree, rising edge 291.4 to 354.7 ps, falling edge 306.7 to 383.7 ps
    SEEN ss: rclk clock tree, rising edge 38.7 to 41.7 ps, falling edge 42.7 to 45.8 ps
    SEEN ff: clk clock tree, rising edge 198.5 to 258.1 ps, falling edge 209.9 to 280.6 ps
    SEEN ff: rclk clock tree, rising edge 27.0 to 29.1 ps, falling edge 27.3 to 29.5 ps
    PASS outputs_launched, inputs_checked (61 reserved inputs without arcs),
         latency_clk, latency_rclk at each corner, both_corners, ff_faster:
         10 passed, 0 failed

GDS::

    SEEN 1 top cell(s) ['dmt'], 282 cells, dbu 0.00025 um
    SEEN dmt extent 0.000 0.000 355.968 239.760 um
    SEEN SRAM instances {'fakeram7_64x28': 8, 'fakeram7_64x256': 19, 'fakeregfile_128x64': 4}
    PASS top_cell, extent, sram_placeholders, free_m8_m9: 4 passed, 0 failed

Hand-off check::

    PASS ports_netlist, ports_lef, ports_lib_ss, ports_lib_ff: 1377 port bits each
    PASS supply_pins    LEF supply pins ['VDD', 'VSS']
    PASS setup_ss   1314 ports; largest difference 0.85 ps at scan_out[12], within 3.90 ps
    PASS hold_ss    1313 ports; largest difference 0.64 ps at scan_out[34], within 3.90 ps
    PASS setup_ff   1314 ports; largest difference 0.56 ps at hit_data[113], within 3.90 ps
    PASS hold_ff    1313 ports; largest difference 0.51 ps at hit_data[103], within 3.90 ps

Bad cases, each failing as it must: the check fails ports_lef on a LEF without
hit_data[7] and setup_ss (511.93 ps at scan_en: block -538.92 ps, model -26.99 ps)
with the FF model read as the SS one; the review fails pin_order_table on that LEF,
cell_ss on that model, and extent, sram_placeholders and free_m8_m9 on a GDS with a
shape on M9 past the east edge and a non-empty SRAM cell.

Against the layout of 686bc9f
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================== ======================== ========================
Figure                         686bc9f                  79282b1
============================== ======================== ========================
Outline, signal pins           355.968 x 239.760 um,    the same
                               1,377
North pins (first to last)     98.556 to 337.212 um     132.540 to 336.924 um
rclk pin (south)               295.260 um               310.044 um
clk pin (south)                333.564 um               the same
Supply shapes on M7            33 VDD, 33 VSS           65 VDD, 65 VSS
Model clk tree, SS (rising)    260.6 to 329.0 ps        291.4 to 354.7 ps
Model clk tree, FF (rising)    173.3 to 232.7 ps        198.5 to 258.1 ps
Model rclk tree, SS (rising)   42.3 to 46.2 ps          38.7 to 41.7 ps
Model rclk tree, FF (rising)   29.8 to 33.1 ps          27.0 to 29.1 ps
Arc sets                       hold 1058, setup 1060,   the same
                               clock-to-output 512
Largest model difference,      1.03 ps (setup, SS)      0.85 ps (setup, SS)
any port and check
GDS cells                      285                      282
============================== ======================== ========================

Findings
~~~~~~~~

Each is written into the notes where it bears on the integrator.

* The pin shapes still lie inside the M1 to M7 obstructions over the whole outline; the
  router reached all five trial pins from outside it with no rule marker.
* The obstructions still cover the kit's six threshold-voltage layers.
* With the block's 5% derates on both sides every port agrees within 0.85 ps
  (tolerance 3.90 ps).
* scan_en's setup slack at SS is -538.92 ps at an input delay of 0 on the 952 ps clock
  (block_ss table of the check), so scan_en needs its pin 1,491 ps before a capturing
  clk edge; its arcs suit shift mode only (10 ns, 8.51 ns left), and in functional mode
  a top holds it at 0.
* The mean clk arrival from an ideal edge, 321.1 ps at SS (``make handoff``, FIGURE
  handoff_mean_arrival_clk_ss), lies 14.1 ps under the mean of the clock report's
  26,473 clk sink latencies, 335.2 ps (``make clock-report``, clock_latency_ss.txt),
  whose clk pin the specification's BUFx2 drives; the models are written without that
  driver. At FF: 224.4 ps against 231.0 ps.
* The SS and FF SPEF still come from one RC corner: 811 lines of 134.7 MB differ, each
  in the last digits of a value.
* The LEF still has no antenna figures (no ANTENNA statement).

What was not tried
~~~~~~~~~~~~~~~~~~

* The rebuild from nothing in a second folder, done on 686bc9f, is not repeated on
  79282b1.
* Every item of the 686bc9f section's list below.

Layout of 686bc9f (history)
---------------------------

The review of the views of the layout before the designed trunk, kept as the record
of that layout; its figures are not those of the signed-off layout.

Run
~~~

``make handoff``, then ``make handoff-check handoff-review`` and their bad cases
(``make handoff-check-bad handoff-review-bad``), on the routed layout that ``make gds``
builds at commit 686bc9f (LANES = 1, THREADS = 4). The views were read as a new
integrator reads them: each in a fresh session with the kit's files and nothing of the
block's own around them. The notes are the DMT integration notes.

What was tried
~~~~~~~~~~~~~~

=================================== ================================================
Try                                 Session
=================================== ================================================
LEF abstract alone                  place-and-route tool: the kit's technology LEF
                                    and dmt.lef; the master, pins, supply pins and
                                    obstructions read through the database
Routing trial                       place-and-route tool: a 420 um by 300 um top
                                    (tests/cases/handoff/trial_top.v) with one dmt
                                    at (30.24, 30.24) um, five of its pins joined
                                    to top ports, routed on M2 to M7
Liberty models alone                timing analysis (sta): dmt_ss.lib and
                                    dmt_ff.lib, no netlist; cell, pins, arc sets
                                    by role, clock tree arcs
GDS alone                           the layout viewer's Python module: top cell,
                                    extent, SRAM cells, M8 and M9
Views against each other            hand-off check: ports of the LEF, the netlist
                                    and both models; each model's port timing
                                    against the routed block's at its corner
=================================== ================================================

What was seen
~~~~~~~~~~~~~

LEF abstract, against the notes (Outline and pins; Supply)::

    SEEN master dmt, class BLOCK, 355.968 um by 239.760 um
    SEEN 1377 signal pins, supply pins VDD VSS
    SEEN clk on the south edge at 333.564 um on M5, 22.404 um from the east end
    SEEN supply VDD: 33 shapes on M7
    SEEN supply VSS: 33 shapes on M7
    SEEN obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 RVTN RVTP SLVTN SLVTP
    PASS outline, pin_edges, clock_entry, pin_order_table, supply_pins,
         obstructions_m1_m7, free_m8_m9: 7 passed, 0 failed

Routing trial::

    SEEN clk routed to u_dmt/clk
    SEEN hd0 routed to u_dmt/hit_data[0]
    SEEN l1d0 routed to u_dmt/l1_req_data[0]
    SEEN ra0 routed to u_dmt/reg_addr[0]
    SEEN rq0 routed to u_dmt/req_data[0]
    PASS trial_routed, trial_wiring (0 faults), trial_rules (0 markers): 3 passed

Liberty models, against the notes (Timing models; Clocks)::

    SEEN ss: cell dmt, 1121 inputs, 256 outputs
    SEEN ss: arc sets by role: width 2 period 2 {min clock tree path} 2
         {max clock tree path} 2 hold 1058 setup 1060 {Reg Clk to Q} 512
    SEEN ss: clk clock tree, rising edge 260.6 to 329.0 ps, falling edge 272.2 to 345.2 ps
    SEEN ss: rclk clock tree, rising edge 42.3 to 46.2 ps, falling edge 46.9 to 50.8 ps
    SEEN ff: clk clock tree, rising edge 173.3 to 232.7 ps, falling edge 182.6 to 253.5 ps
    SEEN ff: rclk clock tree, rising edge 29.8 to 33.1 ps, falling edge 30.2 to 33.9 ps
    PASS outputs_launched, inputs_checked (61 reserved inputs without arcs),
         latency_clk, latency_rclk at each corner, both_corners, ff_faster:
         10 passed, 0 failed

GDS::

    SEEN 1 top cell(s) ['dmt'], 285 cells, dbu 0.00025 um
    SEEN dmt extent 0.000 0.000 355.968 239.760 um
    SEEN SRAM instances {'fakeram7_64x28': 8, 'fakeram7_64x256': 19, 'fakeregfile_128x64': 4}
    PASS top_cell, extent, sram_placeholders, free_m8_m9: 4 passed, 0 failed

Hand-off check::

    PASS ports_netlist, ports_lef, ports_lib_ss, ports_lib_ff: 1377 port bits each
    PASS supply_pins    LEF supply pins ['VDD', 'VSS']
    PASS setup_ss   1314 ports; largest difference 1.03 ps at hit_data[120], within 3.90 ps
    PASS hold_ss    1313 ports; largest difference 0.71 ps at hit_data[119], within 3.90 ps
    PASS setup_ff   1314 ports; largest difference 0.74 ps at hit_data[56], within 3.90 ps
    PASS hold_ff    1313 ports; largest difference 0.83 ps at hit_data[56], within 3.90 ps

Rebuilt from nothing in a second folder (``make FLOW_DIR=build/flow2 THREADS=4
handoff``, 409 s of stages from synthesis, the hand-off stages 45 s at 2.16 GB at most),
the routed DEF equals build/flow's, and the LEF, both models and the pin order table
equal the committed views byte for byte; the hand-off check passes there with the same
figures.

Bad cases: the check fails ports_lef on a LEF without hit_data[7] and setup_ss (484.0 ps
at scan_en) with the FF model read as the SS one; the review fails pin_order_table on
that LEF, cell_ss on that model, and extent, sram_placeholders and free_m8_m9 on a GDS
with a shape on M9 past the east edge and a non-empty SRAM cell.

Findings
~~~~~~~~

Each is written into the notes where it bears on the integrator.

* The pin shapes lie inside the M1 to M7 obstructions, which cover the whole outline.
  The router reached all five trial pins from outside the outline, with no rule marker.
* The obstructions also cover the kit's six threshold-voltage layers (listed as a
  known limit).
* The models' setup and hold arcs carry the block's 5% derates; their clock-to-output
  arcs carry none. Compared without derates on either side, the inputs differed by
  the derates' share of their paths; with derates on the block side alone, the outputs
  did. With the block's 5% set on both sides, as a top sets it, every port agrees
  within 1.03 ps. The notes say how a top derates the model.
* scan_en needs to reach its pin 1,420 ps before a capturing clk edge at SS, so its arcs
  suit shift mode only; in functional mode a top holds it at 0.
* The mean clk arrival from an ideal edge, 287.3 ps at SS (``make handoff``), lies
  17.4 ps under the mean of the clock report's flop latencies, 304.7 ps
  (``make clock-report``, build/flow/reports/clock_report/clock_latency_ss.txt), whose
  clk pin the specification's BUFx2 drives; the models are written without that
  driver. At FF: 196.0 ps against 203.8 ps.
* The SS and FF SPEF come from one RC corner and differ only in the last digits of a
  few nets.
* The LEF has no antenna figures.

What was not tried
~~~~~~~~~~~~~~~~~~

* The netlists in simulation or equivalence at a top; the SDC files read at a top.
* The GDS merged into a chip's GDS, and DRC or LVS of a top around the block.
* A TT model (none is handed off) and a multi-corner top session.
* Pin access to every pin: the routing trial joins five pins, one or two on each edge
  that has pins.
