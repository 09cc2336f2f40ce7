Closure of the integrated layout
================================

The layout that the whole sign-off run judges joins four changes on one placement:
the reset synchronisers' scan muxes, the designed clock trunk, the cache's forward
progress (way reservation) and the power grid sized at the goal rate's power. Each
was closed alone on an earlier base; together they failed routing, skew and hold in
turn. This record gives each decisive run, failed runs too, by class: the report
lines, the cause, the fix, and the figures before and after.

Runs
----

Every build is ``make THREADS=4 gds`` (LANES = 1) in a folder of its own; the figures
are the stages' FIGURE lines (flow extraction) and, where named, sign-off's own.

===== ========================================== =========================================
Run   Design                                     Command and folder
===== ========================================== =========================================
A     07d8fb8 with the grid of 25a3ad9 (M7 at    ``make gds`` (integration build 1)
      5.4 um, small macros' M5 at 1.08 um)
B     07d8fb8 (grid before 25a3ad9)              ``make gds``; ``make clock-report``;
                                                 ``signoff run --only slack,electrical,
                                                 ir,crossings,clocks`` (slack and
                                                 electrical ended)
C     B with M7 at 5.4 um only                   ``make gds``
D     B with the small macros' M5 at 1.08 um     ``make gds``
      only
E     eae08c9 (forward-progress RTL, grid        ``make gds``: the clock tree stage
      before 25a3ad9)                            stops on the trunk check
F     E with the trunk's bisection of 1bc8d44    ``make gds``, ``make eco`` (38f53a6's
                                                 stage), ``make clock-report``
G     1bc8d44 with the grid of 309be49           ``make gds``, ``make clock-report``
H     1601927 (G and the ECO stage; the same     ``make gds``; ``signoff run --only
      layout at 61e9d82)                         slack,electrical,ir,routing`` (slack
                                                 ended)
I     bedd3c1 (H, ECO with the ports' hold       ``make gds``; ``signoff run --only
      margin)                                    slack,electrical`` (slack at func
                                                 ended)
===== ========================================== =========================================

Routing
-------

Report lines (route stage, runs A, C and D)::

    A  Violations left: ... 25 Short on M6; 32 at ( 155.88 113.81 ) - ( 156.78 115.09 ): more nets than tracks
    A  FIGURE wiring_faults 44, drc_markers 496
    C  FIGURE wiring_faults 12, drc_markers 434
    D  FIGURE router_violations 292

Cause: the channel south of the bank row, x 144 to 158 um and y 113 to 118 um, ran
out of tracks on M2 to M6 once the grid took more of M6 and M7 (run C) or the M5
tracks over the register files (run D). Run B, with the grid before, routed with 0
violations, 0 markers and 0 wiring faults.

Run E's placement (the forward-progress RTL) with the grid before left 6 markers on
M4 at one register file's pins (x 189.5 um, y 78.2 to 78.6 um, between the macro's
own supply shapes). Run G, the same RTL with branch grid's whole plan (309be49: M7 at
5.4 um, small macros' M5 at 1.08 um, M5 at 2.7 um in the bank channels), routed
clean: 0 router violations, 0 markers, 0 wiring faults, 662 global-route edges over
the cut capacity after repair. Fix: the grid of 309be49 (commit 1601927).

The ECO stage (commit 38f53a6's eco.tcl) routes again every net that the route
stage's last check names: on run F's route it took the 6 markers to 0 (2 nets).

Clock skew
----------

Report lines::

    B  FAIL skew_ss 60.5 ps over 26083 flop and SRAM clock pins, at most 60 ps
    E  clock taps: clock pins 7043 6313 5322 5304, spread 29.0% of the mean
    E  Error: cts.tcl, 109 clock trunk: 1 faults in the trunk as wired
    F  FAIL skew_ss 74.5 ps over 26473 flop and SRAM clock pins, at most 60 ps
    G  PASS skew_ss 48.2 ps over 26473 flop and SRAM clock pins, at most 60 ps

Cause of E: the trunk's bisection cut the loads sorted along an axis once per level,
after the load that crossed half the weight. A clock gate with 2,525 flops behind it
is a tenth of a tap, so the four taps came out 29% apart and the trunk check stopped
the stage. Fix (1bc8d44): a heavy load (over a twentieth of the weight) goes to its
side of the weighted median, and light loads in axis order fill each side to half;
the taps then hold 6,097, 5,891, 6,000 and 5,994 clock pins (3.4%).

In run F, tap 0 (8,588 sinks, farthest west) arrived 323 to 358 ps at SS and tap 2
283 to 321 ps: 74.5 ps over all sinks. Run G's placement, under the grid of 309be49,
gave taps within 313 to 361 ps: 48.2 ps at SS and 50.4 ps at FF.

Hold at the input ports
-----------------------

Report lines (sign-off, func FF)::

    B  fail hold/func/FF: -0.000958 ns, l1_rsp_data[382] to u_miss.fill_data[382]
    H  -0.0047 l1_rsp_data[334] u_miss.fill_data[334]   (5 endpoints below zero, all inputs)
    I  +0.0092 g_lane[0].u_lane.stage3_row_a[138] to stage4_row_a[138]  (worst, func FF)

Cause: a port's budget counts from a reference register's clock (at_mean_arrival).
Its tree shares the trunk and the tap's first buffers with the capturing flop, and
sign-off's timer takes no reconvergence credit between the two: on
l1_rsp_data[334] the shared path reads 150.8 ps early and 172.8 ps late at the 5%
derates. The flow's final stage read +10.1 ps on that path; sign-off read -4.7 ps.
Paths between registers agreed (sign-off +10.9 ps worst). Fix (bedd3c1's eco.tcl):
the ECO times the inputs' hold 20 ps earlier than the constraints say while it
repairs (572 hold buffers more), and reports against the constraints' own budgets.

Before and after
----------------

============================== ========== ========== ========== ========== ==========
Figure                         B          F          G          H          I
============================== ========== ========== ========== ========== ==========
Router violations, markers,    0, 0, 0    0, 0, 0    0, 0, 0    0, 0, 0    0, 0, 0
wiring faults (final)                     (ECO)
Setup at SS, final stage       +7.2 ps    +11.5 ps   +13.7 ps   +13.7 ps   +13.7 ps
Hold at FF, final stage        +6.0 ps    +2.4 ps    +6.7 ps    +10.1 ps   +10.1 ps
Hold at FF, sign-off           -1.0 ps    --         --         -4.7 ps    +9.2 ps
Setup at SS, sign-off          --         --         --         --         +20.6 ps
Skew SS / FF                   60.5 /     74.5 /     48.2 /     48.2 /     --
                               53.7 ps    64.8 ps    50.4 ps    50.4 ps
Hold buffers (share of cell    6,256      8,501      6,273      6,331      6,845
area)                          (1.98%)    (2.71%)    (1.93%)    (1.95%)    (2.09%)
Cells (routed)                 133,239    138,175    136,225    136,283    136,797
============================== ========== ========== ========== ========== ==========

"--": not run on that layout. Run I's clock figures come from the whole run's
``make signoff`` record (runs, Whole sign-off run of the signed-off layout).

Not run
-------

* Runs A, C and D: no sign-off check; their route alone decided.
* Run B's ir, crossings and clocks and run H's electrical, ir and routing: stopped
  once the layout they read was replaced.
