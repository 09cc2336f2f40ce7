Whole sign-off runs of change 1.1
=================================

Both runs are ``make signoff THREADS=4 SIGNOFF_JOBS=8`` in a clean clone of main beside
the locked limits, with build/ a link to an empty folder under /var/cache. The script
builds release 1.0's flow to GDS with 4 threads, applies change 1.1's ECO (``make
eco-idle``), rebuilds the change's hand-off views, runs ``signoff run
signoff/dmt_idle.toml -j 8 --record`` on the ECO's layout and then the own measures on
it (scripts/make_signoff.sh). A sampler beside each run logged the machine's memory in
use every 10 s.

Run A: filler supply pins on no net
-----------------------------------

Run A, at f128a3f, started at 14:58 UTC on 2026-12-23. The flow (516 s), the ECO (475
s) and the hand-off views (55 s) passed, and the ECO's DEF, GDS, database, SPEF and
netlist were those of run 23 byte for byte (runs, ECO of change 1.1). The sign-off
step printed one failure::

    FAIL  grid         6 of 7 items passed, 771 s
            fail pins: 1196970 supply pins are on no net of their kind (global_connect
            ties cells that were added late): FILLER_0_1000/VDD, FILLER_0_1000/VSS,
            FILLER_0_1002/VDD, FILLER_0_1002/VSS, FILLER_0_1004/VDD and 1196965 more

The 1,196,970 pins are the VDD and VSS pins of all 598,485 fillers. The ECO script
reads the layout back from DEF after each routing round (load_layout in
eco/idle/eco.tcl), and that drops the supply rules that the power grid stage had
stored in the database. The final step's global_connect then had no rule to apply to
the new fillers. The ECO's DEF shows it: its VDD net lists 183,591 instance pins by
name and no filler, where 1.0's DEF has the one rule ``( * VDD )``. The ECO's earlier
sign-off runs were --only runs without the grid check, so nothing had judged it.

The fix (3f5e512) gives the two rules again before the final global_connect, as the
power grid stage does. ``make eco-idle`` at 3f5e512 (run 25) gave run 23's GDS, SPEF
and netlist byte for byte, and a DEF and database that differ in the supply
connections only. ``signoff run signoff/dmt_idle.toml --only grid -j 2 --out
build/signoff/grid_fix`` on that layout printed ``PASS  grid  7 of 7 items passed``.
Run 25 and this grid run ran beside run A's sign-off step from 15:48 to 16:02 UTC.

Every other check of run A that finished passed: lock, rebuilt (4 of 4), size,
structure, bench (16 of 16), crossings, design, equiv, frozen (7 of 7), coverage,
placement, gatesim (24 of 24), rtl, power, mutants, lvs, macros, ir, drc (3 of 3),
electrical, parasitics, slack (42 of 42), corners, exceptions, constrained, clocks
(16 of 16) and sdc (21 of 21), with antenna not applicable. We stopped run A at 17:22
UTC, 7,540 s into its sign-off step, after sdc and before the routing check had
ended, to start run B on the fixed commit within the session. Run A's routing, goals,
levels, faults and record checks and its own measures did not run. The machine's
memory in use peaked at 34.6 GB during the overlap with run 25, and at 28.9 GB after
it.

Run B: the record run
---------------------

Run B, at 3f5e512, started at 17:25 UTC on 2026-12-23. A CI run of the same commit
(``.ci/run`` on a clean clone, rc 0 in 1,949 s) ran beside its flow, ECO and
hand-off steps and the first 11 minutes of its sign-off step, so the times and peaks
of those steps include it. Nothing else heavy ran on the machine. The ECO's five files are run 25's
byte for byte. The record, build/signoff/make_signoff.txt, as written::

    make signoff
    commit       3f5e512
    threads      4 (flow), -j 8 (sign-off run)
    release      no
    change       idle
    config       signoff/dmt_idle.toml
    layout       build/idle/final/dmt
    date         2026-12-23 20:09 UTC
    sign-off     SIGNOFF PASS dmt_idle: 30 passed; not applicable: antenna, levels, faults, record

    step                               verdict          wall (s)  peak (MB)
    flow                               pass                  671      17470
    eco                                pass                  650      10208
    handoff                            pass                   75       3649
    signoff                            pass                 8224      31498
    check-route                        pass                    5          0
    scan                               pass                   50       1502
    clock                              pass                   85       2678
    vt-and-stages                      pass                   40       2306
    handoff-checks                     pass                   30       1235
    grid                               pass                   40       1130

    Peak is the machine's memory in use above the step's start, sampled every 5 s.

The verdict line, as printed::

    SIGNOFF PASS dmt_idle: 30 passed; not applicable: antenna, levels, faults, record

The checks as printed, notes left out::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 3 s
    PASS  size         2 of 2 items passed, 61 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 174 s
    PASS  bench        16 of 16 items passed, 177 s
    PASS  design       14 of 14 items passed, 426 s
    PASS  equiv        6 of 6 items passed, 543 s
    PASS  crossings    6 of 6 items passed, 586 s
    PASS  frozen       7 of 7 items passed, 812 s
    PASS  coverage     3 of 3 items passed, 812 s
    PASS  placement    4 of 4 items passed, 1194 s
    PASS  grid         7 of 7 items passed, 1391 s
    PASS  lvs          7 of 7 items passed, 2071 s
    PASS  gatesim      24 of 24 items passed, 2241 s
    PASS  rtl          7 of 7 items passed, 2499 s
    PASS  electrical   13 of 13 items passed, 2772 s
    PASS  parasitics   3 of 3 items passed, 2775 s
    PASS  macros       15 of 15 items passed, 2788 s
    PASS  slack        42 of 42 items passed, 2788 s
    PASS  corners      11 of 11 items passed, 2788 s
    PASS  mutants      2 of 2 items passed, 2792 s
    PASS  power        4 of 4 items passed, 3005 s
    PASS  drc          3 of 3 items passed, 3095 s
    PASS  ir           2 of 2 items passed, 7021 s
    PASS  exceptions   3 of 3 items passed, 7086 s
    PASS  clocks       16 of 16 items passed, 7089 s
    PASS  constrained  19 of 19 items passed, 7089 s
    PASS  sdc          21 of 21 items passed, 7090 s
    PASS  routing      5 of 5 items passed, 8190 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       26 figures were written to runs/signoff.csv, not compared

The goals check printed the change's figures: cells_added 188 (187 to 196),
cells_removed 1, cells_moved 0, nets_rerouted 260 (259 to 268), with the locked
workload rate 0.9202 steps a lane-cycle (at least 0.90) and die area 85,347 um2 (at
most 85,347). The mutants check caught 28 of 30 drawn mutants and 19 of 20 in control
logic on the patched RTL, with one equivalent mutant and survivors 11, 12 and 91, the
same as 1.0's (DMT design review, Mutants). The record check wrote the run's 26 main
figures into runs/signoff.csv under dmt_idle, and 1.0's rows under dmt stay.

======================================= ================== ==================
Figure                                  Release 1.0        Run B
======================================= ================== ==================
setup slack, SS                         +11.2 ps           +11.8 ps
hold slack, FF                          +8.3 ps            +8.3 ps
cell area                               28,331 um2         28,348 um2
wire length                             1,916,250 um       1,920,240 um
power, workload                         280.6 mW           280.6 mW
bench cycles, workload                  9,915              9,923
steps per lane-cycle, steady            0.9252             0.9228
steps per lane-cycle, same triangle     0.948              0.9485
synthesized cells                       143,060            143,230
======================================= ================== ==================

The bench is the patched one, with its added STATUS reads and reset cases (change
1.1, Verification), so its cycle counts are not 1.0's; we did not trace each count's
cause. The workload rate is 0.9202 in both. The own measures passed as
in runs, ECO of change 1.1, Own measures on the ECO's layout, and the grid step's
estimate at the goal rate passed with its bad cases.

The steps took 9,870 s together. After the CI run had ended, the machine's memory in
use peaked at 33.7 GB of 47 GB (10 s sampler), during the sign-off step; with the CI
run beside the flow step it peaked at 35.2 GB.

What was run and what was not
-----------------------------

* Run: the whole of ``make signoff`` twice, at f128a3f (run A, stopped before its
  routing check) and at 3f5e512 (run B), and one ``--only grid`` run on run 25's
  layout.
* The release run of 1.1, ``make signoff RELEASE=1`` on a clean checkout of the
  commit that holds run B's record, is not made.
* As for 1.0, the kit has no antenna rules and no LVS deck, the lvs check traced
  metal and vias to the cells' pins without extracting devices, and the drc deck ran
  on 173 of the die's 864 windows, as the command's notes say.
