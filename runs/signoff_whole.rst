Whole sign-off runs of the frame lookahead layout
=================================================

Two runs of ``make signoff THREADS=4 SIGNOFF_JOBS=8`` on 2026-12-22, each in a clean
clone of main beside the locked limits, so that the lock check compared them, with
build/ a link to an empty folder under /var/cache. Each built the flow to GDS with 4
threads, the hand-off views, ran ``signoff run signoff/dmt.toml -j 8 --record``, then
every own measure. Nothing else heavy ran on the machine during the second run.

============ ========= ============ ==================== ============ ==============
Run          Commit    Start (UTC)  Sign-off verdict     make signoff Peak memory
                                                         (s)          in use
============ ========= ============ ==================== ============ ==============
1            7a52248   18:10        FAIL: clocks         7,962        27.9 GB of 47
2            98df420   20:27        PASS                     8,087        27.8 GB of 47
============ ========= ============ ==================== ============ ==============

Peak memory is the machine's memory in use, sampled every 10 s over the whole of
``make signoff``.

Job count
---------

Before run 1, one gate-level simulation was measured: ``signoff run --only gatesim -j
1`` on the synthesized netlist of the layout of 39dd81c, stopped once its first runs
had ended. The workload run took 5.4 s and Verilator reported 26 MB allocated; the
build of the netlist's model (Verilator 1,516 MB allocated, then the C++ compile)
brought the run's processes to 4.5 GB. The simulations are therefore small, and the
job count is bound by the checks that run side by side with them: two ``--only`` runs
of every other check with -j 4 each had peaked at 30.3 GB of 47 GB in use (runs,
Sign-off checks of the frame lookahead layout). The whole run was given -j 8; run 1
peaked at 27.9 GB, at 20:04 UTC, while the routing check's windows ran beside the
command's own process (14 GB).

Run 1: commit 7a52248
---------------------

The layout is that of 39dd81c; the commits after it changed only records, the views'
documents and the port budgets script. The flow gave the known final figures (setup
+2.2 ps at SS, hold +10.1 ps at FF, 176,028 cells).

Verdict line, as printed::

    SIGNOFF FAIL dmt (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record

The failing item, as printed::

    FAIL  clocks       14 of 16 items passed, 6074 s
            fail slew/func/TT: 69.2 ps (at most 60), g_lane[0].u_lane.u_row_b.held_row[0]$_DFFE_PP_/CLK; 1 of 37177 pins over
            fail slew/shift/TT: 69.2 ps (at most 60), g_lane[0].u_lane.u_row_b.held_row[0]$_DFFE_PP_/CLK; 1 of 37177 pins over

Cause, read in the routed database with the flow's SS and FF views: held_row[0] of
u_row_b is the only sink of a leaf buffer (BUFx8) 84 um away; that buffer sits 85 um
from its clock gate, whose other loads lie 90 um the other way. The wire took the
pin's slew from 45.6 ps at the buffer to 75.3 ps at SS, 29.7 ps of it the wire's;
every other clk pin of the block was within 12 ps of its driver. A wire's share of
the slew does not fall with the corner, so the pin stayed over the limit at TT. The
own clock report measures insertion and skew, not slew, and the ``--only`` runs
before had not reached the clocks check on this layout.

Fix (98df420): the ECO stage measures every clk pin's slew against its driver's at SS
and, where the difference exceeds 15 ps, puts a buffer midway between the driver and
the far pins (flow/lib/eco.tcl, Slew at the clock pins). On the rebuilt layout it
buffered that one pin; a session with the TT views read its slew below the block's
worst of 51.5 ps at TT, and 0 of 37,212 clock pins over 60 ps, where the layout before
read 66.6 ps and 1 pin. The final stage kept setup +2.2 ps at SS, hold +10.1 ps at FF
and 176,028 cells. The hand-off models were rebuilt from that layout; the LEF and the
pin order table did not change.

Every other check of run 1 passed, among them gatesim (24 of 24), mutants (2 of 2),
slack (42 of 42), corners, exceptions, constrained, sdc, routing and goals. Its own
measures all passed. runs/signoff.csv was not written: the command writes the record
only with a passing verdict.

Run 2: commit 98df420
---------------------

The record, build/signoff/make_signoff.txt, as written::

    make signoff
    commit       98df420
    threads      4 (flow), -j 8 (sign-off run)
    release      no
    layout       build/flow/final/dmt
    date         2026-12-22 22:42 UTC
    sign-off     SIGNOFF PASS dmt: 29 passed; not applicable: frozen, antenna, levels, faults, record

    step                               verdict          wall (s)  peak (MB)
    flow                               pass                  656       5063
    handoff                            pass                   70       2608
    signoff                            pass                 7001      26956
    check-route                        pass                    5          0
    check-floorplan                    pass                   45        122
    scan                               pass                   75       2002
    clock                              pass                   95       2848
    vt-and-stages                      pass                   55       2910
    handoff-checks                     pass                   35        982
    grid                               pass                   50       1479

    Peak is the machine's memory in use above the step's start, sampled every 5 s.

The machine's memory in use peaked at 27.8 GB (27,772 MB) at 22:21:58 UTC, while the
routing check's windows ran. The flow's final stage gave setup +2.2 ps at SS, hold
+10.1 ps at FF, 176,028 cells and 11,169 hold buffers; the ECO stage put one buffer on
a clock pin's wire (eco_clock_slew_buffers 1).

Excerpts of the sign-off report (build/signoff/dmt), as printed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 4 s
    PASS  bench        16 of 16 items passed, 149 s
    PASS  lvs          7 of 7 items passed, 1374 s
    PASS  gatesim      24 of 24 items passed, 2120 s
    PASS  slack        42 of 42 items passed, 2479 s
    PASS  mutants      2 of 2 items passed, 2515 s
    PASS  ir           2 of 2 items passed, 2583 s
    PASS  drc          3 of 3 items passed, 2612 s
    PASS  clocks       16 of 16 items passed, 5996 s
    PASS  routing      5 of 5 items passed, 6975 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       26 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dmt: 29 passed; not applicable: frozen, antenna, levels, faults, record

Figures of report.json:

============================== ==========================================================
Figure                         Value
============================== ==========================================================
Setup slack, func, SS          +0.011169 ns; shift +8.185682 ns
Hold slack, func and shift, FF +0.008297 ns
Clock slew                     48.52 ps at TT (at most 60)
Clock skew, latency            53.1 ps; 346.3 ps at SS (sign-off's own measure)
Workload                       0.9202 steps a lane-cycle, 0.1650 rays a cycle
IR drop                        1.5247% on VDD (10.7 mV), 1.3346% on VSS (9.34 mV), at
                               280.6 mW
DRC                            0 judged markers on 173 of 864 windows; 146,286 markers in
                               15 rules that stock blocks break too, not judged
Mutants                        93.3% caught, 95.0% in control logic; survivors 11, 12
                               and 91, those of the earlier draws (DMT design review,
                               Mutants)
Coverage                       lines 98.2%, branches 96.6%
Cells, area                    176,488 placed cells as sign-off counts them (176,028 in
                               the flow's final stage); 28,330.8 um2; die 85,346.9 um2
============================== ==========================================================

Own measures in the same run, each with its bad case failing as it must:

================================= =========================================================
Measure                           Result
================================= =========================================================
make clock-report                 366.1 ps and 51.1 ps at SS, 264.3 ps and 41.3 ps at FF
                                  over 37,148 flip-flop and SRAM clock pins
make scan-flush                   60 chains pass
make scan-enable-slew             237.6 ps worst, none over 250 ps
make check-vt                     SLVT 17,609 of 176,488 cells, 9.98%
make handoff-check                models within 1.29 ps of the block's own port timing
make grid-power grid-goal-ir      1.89% on VDD now (grid solve); the goal-rate figure
                                  still scales from a rate of 0.339 (README, Open)
================================= =========================================================

Run time
--------

Each check's span in run 2, read from the first and last file times of its folder in
build/signoff/dmt, in seconds from the start of the sign-off step (20:39:30 UTC); the
report's own figure is the time since the start at which the check ended.

=========================== ========== ========== ==========================================
Check                       From (s)   To (s)     Note
=========================== ========== ========== ==========================================
gatesim                     1          2,120      96 simulations and two netlist builds
rtl                         118        2,150
mutants                     54         2,515
drc                         568        2,612
lvs                         --         1,374
timing sessions, SS         1,021      2,461      func 20:52 to 21:01, shift 21:14 to 21:21
timing audit, func SS       2,463      5,992      one thread, 3,529 s
timing audit, shift SS      2,579      5,914      one thread, 3,335 s
exceptions, constrained,    --         5,997      read the audits
clocks, sdc
routing, windows            6,069      6,973      after the audits
=========================== ========== ========== ==========================================

The timing audits at SS set the run's length: each runs on one thread for about an
hour, starts only once its mode's SS timing session has ended, and the routing check's
windows ran after them. Gatesim, with -j 8, ended at 2,120 s, against 9,577 s with -j 4
in the stopped run of c6cbcd3. A later run plans on about 2 h 15 min for ``make
signoff`` with -j 8 and 28 GB of memory.

What was run and what was not
-----------------------------

* Run: the two whole runs above, each with the flow from an empty build folder; a
  ``--only gatesim`` probe with -j 1 for one simulation's memory, stopped after its
  first runs; sessions with the flow's views and with the TT views on the routed
  databases to find the failing pin and to read the fix (diagnosis scripts, not
  committed).
* Not run: ``make signoff RELEASE=1``, the release run, which needs a clean checkout
  of the commit that holds the record written by run 2 and a whole run of its own.
