Release 1.0
===========

Release 1.0 is commit 1f62f9e. Its layout is that of 98df420 (the commits
after it hold records only), and ``make signoff RELEASE=1`` on a clean checkout of it
gave SIGNOFF PASS with every own measure passing.

The release run
---------------

``make signoff RELEASE=1 THREADS=4 SIGNOFF_JOBS=8`` on 2026-12-23, from 00:31 to 02:45
UTC, in a clean clone of main at 1f62f9e beside the locked limits, so that the lock
check compared them, with build/ a link to an empty folder under /var/cache. It built
the flow to GDS with 4 threads and the hand-off views, ran ``signoff run
signoff/dmt.toml -j 8 --release``, which applies the release bars, fails any open item
and holds the figures to the committed record (runs/signoff.csv, written by the run
of 98df420), then every own measure with its bad cases. Nothing else heavy ran on the
machine while it ran.

The record, build/signoff/make_signoff.txt, as written::

    make signoff
    commit       1f62f9e
    threads      4 (flow), -j 8 (sign-off run)
    release      yes (--release)
    layout       build/flow/final/dmt
    date         2026-12-23 02:45 UTC
    sign-off     SIGNOFF PASS dmt: 30 passed; not applicable: frozen, antenna, levels, faults

    step                               verdict          wall (s)  peak (MB)
    flow                               pass                  596       5045
    handoff                            pass                   65       2616
    signoff                            pass                 7102      26880
    check-route                        pass                    5          0
    check-floorplan                    pass                   40         15
    scan                               pass                   60       1942
    clock                              pass                   80       2778
    vt-and-stages                      pass                   40       2811
    handoff-checks                     pass                   25       1436
    grid                               pass                   40       1285

The steps took 8,053 s together. A step's peak is the machine's memory in use above the
step's start. Sampled every 10 s over the whole run, the machine's memory in use peaked
at 27.7 GB of 47 GB, during the sign-off step.

Verdict
-------

The verdict line, as printed::

    SIGNOFF PASS dmt: 30 passed; not applicable: frozen, antenna, levels, faults

No check failed. The items that do not apply, as printed::

    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   faults       no [[fault]] is listed for this run

The record check compared the run's figures with runs/signoff.csv::

    PASS  record       28 of 28 items passed, 0 s

Every figure that the two runs share came out the same, since the layout, the bench and
the seeds are those of 98df420.

Targets and results
-------------------

================================ ======================== ==================================
Target                           Limit                    Result of the release run
================================ ======================== ==================================
Core clock, SS 0.63 V 100 C      0.952 ns                 +11.2 ps worst setup
Hold at FF                       no negative slack        +8.3 ps worst hold
Shift mode, 100 MHz              10.0 ns                  +8.19 ns worst setup
Die area                         at most 85,347 um2       85,347 um2 (355.968 x 239.760 um)
Steps per lane-cycle (workload)  at least 0.90            0.9202
Clock slew at TT                 at most 60 ps            48.5 ps
Static IR drop, workload         3% per rail              1.52% VDD at 280.6 mW
DRC and LVS                      no marker, no open or    0 judged markers (173 of 864
                                 short                    windows); lvs 7 of 7
Mutants                          26 of 30, 14 of 20 in    93.3% over all modules, 95.0% in
                                 control logic            control logic
Coverage                         90% of lines and         98.2% of lines, 96.6% of branches
                                 branches
Clock insertion (own)            at most 380 ps           366.1 ps at SS, 264.3 ps at FF
Clock skew (own)                 at most 60 ps            51.1 ps at SS, 41.3 ps at FF
Hold buffers (own)               under 7% of cell area    2.79% (11,169 cells)
SLVT share (own)                 at most 35%              9.98% (17,609 cells)
Scan enable slew (own)           0.32 ns                  237.6 ps at SS
Scan chains (own)                at most 640 flip-flops   60 chains, longest 630; all flush
Hand-off models (own)            within 3.9 ps of the     within 1.29 ps at SS and FF
                                 block's port timing
================================ ======================== ==================================

Check times
-----------

The sign-off step's checks ran side by side with -j 8. Each line gives the time from the
step's start at which the check ended:

=========================================== =========
Checks                                      End (s)
=========================================== =========
lock, rebuilt, size, bench, structure,      under 340
design, placement, equiv, coverage
lvs, grid, crossings                        974 to
                                            1,164
rtl, gatesim, power, mutants                1,797 to
                                            2,433
drc, ir, macros, electrical, parasitics,    2,491 to
slack, corners                              2,559
exceptions, constrained, clocks, sdc        6,262 to
                                            6,265
routing                                     7,080
=========================================== =========

As in the record run, the two single-threaded timing audits at SS, one for each mode,
set the run's length: exceptions, constrained, clocks and sdc wait for them, and end
together at about 6,260 s. The routing check's windows run after them and end the
run.

Views
-----

The hand-off step rebuilt the LEF, both Liberty models and the pin order table from
the routed database, and the rebuilt check found each equal to the committed copy (4 of
4): views/dmt.lef, views/dmt_ss.lib, views/dmt_ff.lib and doc/pin_order.rst are those
of this run. ``make handoff-check`` (each model within 1.29 ps of the block's own port
timing at SS and FF) and ``make handoff-review``, with their bad cases, passed in the
same run.

What was run and what was not
-----------------------------

* Run: the whole of ``make signoff RELEASE=1`` as above, once.
* The goal-rate grid estimate in the grid step read the workload's rate from the
  script's default of an earlier layout (0.339 steps a lane-cycle), so its figures are
  not this layout's. That estimate is not part of sign-off, whose ir check passed at
  the workload's own power. Run again at the run's own rate it reads 1.85% on VDD
  (runs, Goal-rate grid estimate of release 1.0).
* Not run: the kit has no antenna rules and no LVS deck. The lvs check traced the
  GDS's metal and vias to the cells' pins without extracting devices, and the drc deck
  ran on 173 of the die's 864 windows, as the command's notes say.
