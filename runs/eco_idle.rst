ECO of change 1.1 (STATUS.idle)
===============================

Change 1.1 changes only the next value of u_regs.status_idle (Change 1.1: STATUS.idle,
How it is built). We make it as an ECO on release 1.0's routed database, so 1.0's RTL,
bench, flow scripts, limits and views stay as they are and ``make gds`` still rebuilds
1.0's layout (every stage up to date in this worktree). ``make eco-idle`` runs the ECO
(eco/idle/eco.tcl) as one stage keyed by its inputs' content, with THREADS threads, and
writes everything under build/idle.

Method
------

=========== =====================================================================
Step        What it does
=========== =====================================================================
synthesis   the flow's synthesis script (tools/synth.tcl) on the patched copy;
            build/idle/synth/dmt.v is sign-off's files.synth of the change
cone        the fan-in cone of status_idle's D pin in the new netlist, cut at
            register outputs and ports (eco/idle/cone.tcl, a session of its own)
copy        1.0's routed database; the cone's cells under new names, its leaves on
            the nets that the matching registers drive, a buffer beside each leaf
            register over 50 um away, the cone's output on the flop's D pin (scan
            input and enable kept); the old cone's gates that lose every load are
            swept (1_cone.odb)
placement   fillers out, each cone cell at the median place of its nets' cells and
            status_idle, then detailed placement with every start cell LOCKED
            (2_place.odb)
timing      unchanged nets keep 1.0's extracted parasitics (its SPEF without the
            changed nets), changed nets are estimated on their global routes;
            repair with every start cell and start net dont_touch, hold with hold
            cells only; Vt swaps of start cells only where setup ends worse than at
            the start (3_repair.odb)
route       the changed nets routed in a session read from the patched DEF, in
            which every other net is special with its wires as special wires
            (eco/idle/route.tcl); their wiring spliced into the DEF, which the ECO
            then reads in place of its database; rounds until the router's check
            of the spliced layout is clean (4_route.odb)
final       fillers, wiring and DRC checks, DEF, netlist, SPEF, timing at SS and FF
            in both modes, GDS by flow/lib/gds.tcl, the clock report on 1.0's
            database and on the ECO's, the figures (reports/figures.txt)
=========== =====================================================================

After the final DEF is written, the stage compares every net's wiring in 1.0's DEF
with the ECO's, as written, and stops if a net differs that is neither a changed net
nor the swept gate's output. A DEF read and written again by the router is byte for
byte the same (1.0's final DEF, 290 MB), so a difference in the text is a difference
in the wires.

Goals
-----

The goals in signoff/dmt_idle.toml were set from the synthesized cone and the
held-wiring method before the first ECO run, and are left as they were set.

The new netlist's cone of status_idle's D pin holds 175 cells (56 inverters on
register outputs, 32 XOR and XNOR gates of the compare, the increment of RAYS_OUT by
ray_out_pulse and the AND tree) and 70 leaves, all register outputs: 32 bits of each
counter, ray_in_pulse, ray_out_pulse, expect_triangle, pair_valid, the lane's idle and
the clk reset synchroniser. In 1.0 the cone is one gate, u_regs._0715_ (NAND2 of the
lane's idle and a reset buffer's net), which loses its only load and is swept.

Hold cells: every new path ends at status_idle's D pin. At FF a path with no delay
would need the clock skew between its two flops (at most 41.3 ps, 1.0's skew at FF),
the 8 ps hold uncertainty and the 10 ps repair margin, 59.3 ps in all. The flop's
clock-to-output and one gate give at least 25 ps of it, which leaves about 35 ps, one
HB4 (34 ps at FF) on each branch that needs it. We allowed 4.

================ ======================================================= ========== ======
Figure           Count, as derived                                       Goal       Result
================ ======================================================= ========== ======
cells_added      175 cone cells, 0 to 4 hold cells                       175 to 179 200
cells_removed    u_regs._0715_                                           1          1
cells_moved      none: start cells are LOCKED around legalization        0          0
nets_rerouted    175 cone nets (the D net among them), 70 leaf nets, the 247 to 251 272
                 reset buffer's net that loses the swept gate's pin, the
                 swept gate's output net, and one net for each hold cell
================ ======================================================= ========== ======

The derivation left out the far leaves. The ingress's registers stand at the west
edge, up to 337 um from status_idle, and the cone that synthesis built takes
expect_triangle, pair_valid and ray_out_pulse in at its first levels, 14 to 18 gates
before D. The ECO needed a buffer beside each of the five far leaf registers and 20
repair buffers (2 for slew, 18 for setup) and no hold cell: 25 cells and 25 nets more
than the goals allow. cells_added and nets_rerouted miss their goals by that much.

Runs
----

Every run is ``make eco-idle`` (the first thirteen with ``-o idle-copy``, on a copy
patched by hand while the copy's target was not yet on main). The stage stops at the
first error.

Run 1 failed. Setup at SS was -551.7 ps at status_idle's D pin once placed, and repair
set that end apart (RSZ-9934) and changed nothing. Each cone cell had been placed at
the mean of its nets' cells, which spread the cone from x = 84 to 329 um towards the
ingress, and the far leaves' nets, being start nets, were dont_touch, so no repeater
could go on them. The route then stopped on a shut-in pin, in the router's log (the
tool that writes each message prefix is given in Implementation tools, Tool
versions)::

    [ERROR DRT-0073] No access point for u_regs.idle_eco_161/B (OA21x2_ASAP7_75t_R).

Fix: a buffer beside each leaf register over 50 um from status_idle, so that the long
wire is a new net; the median of the nets' cells and status_idle for each cone cell,
which keeps the cone by the counters; repair of the new cells at a high price of
period (set_opt_config -area_per_period 30 -effort high). Run 2 repaired setup to
+2.2 ps (110 resized, 80 of them Vt, 18 buffers).

Runs 2 to 12 left router markers. Held wires stand in the routing session as one
rectangle a segment, and the router left 6 markers there, which stopped run 2. Run 3
went on to the end and its final check found 16 on the spliced layout (end-of-line
keep-out and spacing on M2 and M4, corner spacing on M2), each naming a changed net,
at the pins of new cells and of repair buffers. Runs 4 to 12 tried these:

================================================ ==================================
Try                                              Router markers, round by round
================================================ ==================================
route the markers' nets again, held partners     16, 6, 3, 3 (a pair of changed
released                                         nets at u_regs.idle_eco_44 stuck)
release held nets within 0.5 um of a marker      16, 49, 146, 375 (121 to 317
                                                 released a round)
release held nets within 0.1 um, marker layer    16, 22, 16, 9
obstructions at earlier markers                  16, 10, 19, 14, 13, 10
leaf nets keep their wires, other seeds          16, 13, 13, 13
move the new cells at the markers (placement     16, 8, then load_slew54905 went
blockage over the place given up)                back and forth between two sites
                                                 shut in
================================================ ==================================

Run 5 also spliced the held nets' special form back into the DEF by mistake; the
routing session now names the nets it routed beside its DEF. In a trial of the routing
session alone, on run 8's patched DEF, held nets kept as regular wires under dont_touch
routed clean, but the router moved 58 of them, so that way is not used. No release of
a held net is left in the method.

Fix (run 13): each round moves the new cells within half a micron of a marker, or the
one whose pin is shut in, with a placement blockage over every place given up so far,
and routes the changed nets on them and on the markers again. Run 13 (the committed
layout) ran clean in five rounds::

    FIGURE eco_route_round1_markers     16 count
    eco: round 2 moves load_slew54905   (and rebuffer54906, u_regs.idle_eco_107, _37, _44, _46, _98)
    route: no way into load_slew54905/A
    FIGURE eco_route_round4_markers     2 count
    FIGURE eco_route_round5_markers     0 count

Results
-------

Run 13, ``make eco-idle`` with THREADS = 4: 410 s, 4.73 GB peak. The held-wire
comparison passed: the 272 nets whose wiring differs from 1.0's DEF are the 271 changed
nets and the swept gate's output net.

================================= ============= ============= =====================
Figure                            1.0           ECO           Source
================================= ============= ============= =====================
cells (placed, without fill)      176,028       176,227       final stage
cell area                         28,310.6 um2  28,329.1 um2  final stage
cells added, removed, resized     --            200, 1, 0     figures.txt
cells moved                       --            0             figures.txt
nets rerouted                     --            272           figures.txt
setup, func, SS                   +2.2 ps       +2.8 ps       figures.txt
hold, func, FF                    +10.1 ps      +10.1 ps      figures.txt
setup, shift, SS                  +8,183.2 ps   +8,183.2 ps   figures.txt
hold, shift, FF                   +10.1 ps      +10.1 ps      figures.txt
status_idle's D pin               --            +46.9 ps SS,  extracted, own session
                                                +59.1 ps FF
clock insertion, SS               366.1 ps      367.5 ps      clock report
clock skew, SS                    51.1 ps       52.2 ps       clock report
clock insertion, FF               264.3 ps      266.1 ps      clock report
clock skew, FF                    41.3 ps       42.9 ps       clock report
router markers, wiring faults     0, 0          0, 0          final stage
================================= ============= ============= =====================

The latest clk pin reads 1.4 ps later at SS after the ECO (make idle-measure
MEASURE=clock-report on the committed layout gives the same figures). 1.0's DEF read
back into a database gives 1.0's clock figures exactly, and the clock's cells and wires are
1.0's, so we take the shift to come from the extraction of the clock nets beside the
new wires.

The status_idle path that sets its setup slack runs from pair_valid through the leaf
buffer, two repair buffers and 15 cone gates, most of them SLVT after repair::

    u_ingress.pair_valid$_DFFE_PP_ to u_regs.status_idle$_DFF_P_/D   46.9 ps (MET) at SS

Own measures on the ECO's layout
--------------------------------

The release's own measures ran on the committed layout of run 13 through
build/idle/flow, a flow folder of links to the ECO's database, DEF, netlist, SPEF,
GDS and log (``make idle-measure``, tools/idle_measures.mk), on 2026-12-23:

=========================================== ================================================
Measure                                     Result on the ECO's layout
=========================================== ================================================
check-route                                 setup +2.8 ps SS, hold +10.1 ps FF and +19.6 ps
                                            SS, 0 router markers, 0 wiring faults: pass
clock-report                                insertion 367.5 ps SS, 266.1 ps FF; skew 52.2
                                            ps SS, 42.9 ps FF; 11,169 hold buffers, 2.79%:
                                            pass
check-vt, check-vt-bad                      SLVT 17,725 of 176,687 cells, 10.03%: pass;
                                            the bad netlists fail
scan-flush, scan-flush-bad                  every chain flushes; the bad netlist fails on
                                            chains 5 and 11
scan-enable-slew, scan-enable-slew-bad      237.6 ps worst: pass; the overloaded leaf fails
lane-stages, lane-stages-bad                every group passes (stage 3 lane +29.9 ps); the
                                            bad case fails all ten
clock-report-taps, hold-breakdown           pass
idle-handoff, handoff-check, -bad           views rebuilt; each model within 1.29 ps of the
                                            block's port timing: pass; the bad views fail
handoff-review, handoff-review-bad          pass; the bad views fail
=========================================== ================================================

The hand-off views of the ECO's layout (views/idle) differ from 1.0's: the LEF
abstract lists its supply pins in another place, and the models' first table index
reads 8.1624 where 1.0's reads 7.0931; the cause was not looked into. The pin order
table is 1.0's. The grid step needs a
whole sign-off run's folder and was not run.

Sign-off
--------

``signoff run signoff/dmt_idle.toml --only frozen,equiv,slack,routing,drc -j 4 --out
build/signoff/idle_check`` on the layout of run 13, started at 04:17 UTC. The lines
as printed, for the checks that had ended when this record was written::

    PASS  equiv        6 of 6 items passed, 280 s
    PASS  frozen       7 of 7 items passed, 433 s
            note: placement: frozen.except allows 1 changes
    PASS  slack        42 of 42 items passed, 1447 s
    PASS  routing      5 of 5 items passed, 2972 s

The drc check had not ended at 3,400 s, and its verdict is not in this record.

Not run: the checks outside that --only list (bench, gate simulation, rtl, structure,
crossings, timing's other checks, power, ir, lvs, goals and the rest). The goals check
was not run, so the size goals above are judged here by hand.
