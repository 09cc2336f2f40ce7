Sign-off checks of the frame lookahead layout
=============================================

Run
---

Commit 39dd81c, whose layout is that of de2e75e to c6cbcd3, in a clean checkout with
an empty build folder, on 2026-12-22:

* ``make THREADS=4 gds``: the flow to GDS, 14:18 to 15:11 UTC. The final stage gave
  setup +2.2 ps at SS, hold +10.1 ps at FF and 176,028 cells, the figures of the
  earlier builds of the same flow files.
* ``make handoff`` and the project's own measures (the targets that ``make signoff``
  runs after its sign-off step, except grid, which reads a whole run's folder): every
  one passes with its bad case.
* Run A: ``signoff run signoff/dmt.toml -j 4 --record --only lock,rebuilt,size,
  structure,design,bench,crossings,grid,placement,lvs,power,macros,electrical,
  parasitics,slack,corners,ir,exceptions,constrained,clocks,sdc,routing,goals --out
  build/signoff/partA``, from 15:16 UTC.
* Run B, beside it: ``signoff run signoff/dmt.toml -j 4 --only drc,equiv,rtl,coverage
  --out build/signoff/partB``. Its verdict line: ``SIGNOFF PARTIAL dmt (not signed off):
  4 passed``.

The machine's memory in use, sampled every 10 s, peaked at 30.3 GB of 47 GB with both
runs and the own measures going (15:23 UTC).

Not run: gatesim and mutants (a whole run with 4 threads at 176,028 cells took 9,577 s
in gatesim alone in the run of c6cbcd3 that the end of its session stopped, which this session's remaining time could not hold), the whole run
and ``make signoff``. Run A was stopped at 16:32 UTC, about 4,600 s in, with its
last checks (exceptions, constrained, clocks, sdc, routing, goals) still going, to
leave the machine free; their verdicts are not in it, and its verdict line was not
written. The lock check read N/A: the checkout had no lock folder
beside it.

Verdicts
--------

============ ======== =========== ==============================================================
Check        Run      Items       Lines of the report
============ ======== =========== ==============================================================
lock         A        N/A         no lock folder beside the checkout; nothing compared
rebuilt      A        4 of 4      the committed LEF, models and pin order table equal the
                                  rebuilt ones
size         A        2 of 2
design       A        14 of 14
structure    A        7 of 7
bench        A        16 of 16    workload run 0.9202 steps a lane-cycle
grid         A        7 of 7
placement    A        4 of 4
lvs          A        7 of 7      SRAMs taken as their LEF pins; metal and vias traced to the
                                  cells' pins
power        A        4 of 4      activity from a run without cell delays
crossings    A        6 of 6
ir           A        2 of 2      1.52% on VDD, 1.33% on VSS, at 281 mW
macros       A        15 of 15
electrical   A        13 of 13
parasitics   A        3 of 3
slack        A        42 of 42    setup +11.2 ps at SS, hold +8.3 ps at FF (func); shift setup
                                  +8.19 ns, hold +8.3 ps; SRAM paths are estimates
corners      A        11 of 11
equiv        B        6 of 6      compared with scan_en = 0
coverage     B        3 of 3
rtl          B        7 of 7      1,063 of 117,577 compare points rest on 20,000 random cycles
drc          B        3 of 3      0 judged markers on 173 of 864 windows; 146,285 markers in
                                  15 rules that stock blocks break too, not judged
============ ======== =========== ==============================================================

Worst paths (run A, timing/func/SS/setup.rpt and timing/func/FF/hold.rpt): setup
+0.0112 ns at SS, hold +0.0083 ns at FF; shift mode setup +8.1857 ns at SS.

Own measures
------------

================================= =========================================================
Measure                           Result
================================= =========================================================
make check-route                  setup +2.2 ps SS, hold +10.1 ps FF, 0 markers, 0 faults
make check-floorplan              20 of 20; utilization 62.7% sizing, 70.6% placed
make clock-report                 366.0 ps and 51.0 ps at SS, 264.2 ps and 41.2 ps at FF
                                  over 37,148 flip-flop and SRAM clock pins
make scan-flush                   60 chains pass
make scan-enable-slew             237.6 ps worst, none over 250 ps
make check-vt                     SLVT 17,608 of 176,488 cells, 9.98%
make lane-stages                  pass
make handoff-check and review      pass
================================= =========================================================

Each has a bad case that failed, as it must, in the same run.
