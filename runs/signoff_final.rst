Whole sign-off run of the signed-off layout
===========================================

Run
---

``make signoff THREADS=4`` at commit 79282b1 (scripts/make_signoff.sh): the flow to
GDS in build/flow (every stage up to date from the build of the same flow files), the
hand-off views, ``signoff run signoff/dmt.toml -j 4 --record -D
layout=build/flow/final/dmt``, then the project's own measures. Started 22:18 UTC and
ended 00:04 UTC on 2026-12-22. The layout is the integrated one of runs, Closure of the
integrated layout (run I): the forward-progress RTL, the scan muxes of the reset
synchronisers, the designed trunk, the grid at the goal rate's power and the ECO stage.

Verdict
-------

::

    SIGNOFF OPEN dmt (not signed off): 28 passed; open: goals; not applicable: frozen,
    antenna, levels, faults, record

``make signoff`` exits 1 on that verdict, as it must: only SIGNOFF PASS signs the
block off. Its record (build/signoff/make_signoff.txt)::

    commit       79282b1
    threads      4
    sign-off     SIGNOFF OPEN dmt (not signed off): 28 passed; open: goals; ...

    step                               verdict          wall (s)  peak (MB)
    flow                               pass                    5          0
    handoff                            pass                   10          0
    signoff                            pass                 6086      20213
    check-route                        pass                    5          0
    check-floorplan                    pass                   20         88
    scan                               pass                   55       1557
    clock                              pass                   65       2318
    vt-and-stages                      pass                   35       2007
    handoff-checks                     pass                   25       1239
    grid                               pass                   45       1276

Peak is the machine's memory in use above the step's start, sampled every 5 s. At the
sign-off step's start the machine had 12 GB in use by other work; the least memory
available during the run was 21.7 GB of 47 GB (a 5 s sampler of MemAvailable beside
the run), so the run itself took at most about 20 GB with 4 threads at 113,025
synthesized cells.

Checks
------

=========== ======== ========= ============================================================
Check       Verdict  Items     Lines of the report
=========== ======== ========= ============================================================
lock        pass     2 of 2
rebuilt     pass     4 of 4    the committed LEF, models and pin order table equal the
                               rebuilt ones
size        pass     2 of 2    113,025 cells, buffers and ties aside
structure   pass     7 of 7
design      pass     14 of 14
bench       pass     16 of 16
crossings   pass     6 of 6
equiv       pass     6 of 6    compared with scan_en = 0
grid        pass     7 of 7
coverage    pass     3 of 3    lines 98.05% (1,809 of 1,845), branches 96.08% (710 of 739)
placement   pass     4 of 4    utilisation 63.7%
lvs         pass     7 of 7
rtl         pass     7 of 7    885 of 85,594 compare points rest on 20,000 random cycles
power       pass     4 of 4    245.9 mW on the workload run, func mode, TT
macros      pass     15 of 15
electrical  pass     13 of 13
parasitics  pass     3 of 3
slack       pass     42 of 42  setup +20.6 ps at SS, hold +9.2 ps at FF; macro paths are
                               estimates (typical-only views)
corners     pass     11 of 11
gatesim     pass     24 of 24  synthesized and routed netlists
drc         pass     3 of 3    0 markers beyond the stock rules, on 173 of 864 windows
mutants     pass     2 of 2    29 of 30 over all modules, 19 of 20 in control logic
exceptions  pass     3 of 3    8 exceptions, 348 endpoints
constrained pass     19 of 19  119,660 timed endpoints
clocks      pass     16 of 16  clock skew 51.6 ps, port skew 30.7 ps, clock slew 41.1 ps
sdc         pass     21 of 21
ir          pass     2 of 2    1.21% (8.4 mV) worst rail, VDD over 65 and VSS over 65 M7
                               pin shapes
routing     pass     5 of 5    0 router violations, 1,634 mm of wire
goals       open     1 of 2    bench_steps_per_lane_cycle 0.3389 (at least 0.9);
                               die_area_um2 85,347 (at most 85,347) passes
=========== ======== ========= ============================================================

Worst paths
-----------

From the run's timing reports (timing/MODE/CORNER/setup.rpt and hold.rpt):

============ ========= ========================================= =========================================
Mode, corner Slack     From                                      To
============ ========= ========================================= =========================================
func SS      +20.6 ps  u_setup.u_div.stage_sum[7][0]             u_setup.u_div.q_remainder (setup)
func FF      +9.2 ps   g_lane[0].u_lane.stage3_row_a[138]        g_lane[0].u_lane.stage4_row_a[138] (hold)
func TT      +15.9 ps  u_egress.skid_record[22]                  u_egress.hit_data[58] (hold)
func SS      +26.1 ps  u_secant.u_t_12.stage[1][31]              u_secant.u_mul_t.product[3] (hold)
shift SS     +8.17 ns  u_regs.u_port.reg_rdata[27]               reg_rdata[27] (setup)
============ ========= ========================================= =========================================

The input ports' hold paths, which missed by up to 4.7 ps on the layout before the
ECO's port margin, are no longer among the worst (runs, Closure of the integrated
layout).

Own measures
------------

============================== ============================================================
Step                           Lines
============================== ============================================================
check-route                    no router marker, no wiring fault; +13.7 ps setup at SS and
                               +10.1 ps hold at FF in the final stage
check-floorplan and bad cases  21 of 21; the four bad cases fail as they must
scan                           SCAN FLUSH PASS on 44 chains, 26,502 of 26,502 flip-flops
                               chained (4 behind a scan mux), longest 616; scan enable
                               slew 241.9 ps worst at SS (1,803 nets, 31,237 pins);
                               flush, slew and reorder bad cases fail as they must
clock                          8 of 8: insertion 361.4 ps SS, 260.5 ps FF; skew 48.2 ps SS,
                               50.4 ps FF; hold buffers 2.09%; taps, trunk-bad and the
                               hold-buffer breakdown
vt-and-stages                  SLVT 18,115 of 137,238 standard cells (13.20%, at most
                               35%); lane stages 3 to 5 at SS; both bad cases
handoff-checks                 ports and supply, timing of both models (within 3.90 ps),
                               the review and both bad cases
grid                           the grid solve at the run's powers and at the goal rate
                               (below); both bad cases
============================== ============================================================

Power grid at the goal rate
---------------------------

The grid step solves the routed grid at the run's instance powers and at those powers
scaled to 0.90 steps a lane-cycle (``make grid-power grid-goal-ir
GRID_RUN=build/signoff/dmt``). Run again on the same folder at 864e185, whose power
script counts the designed trunk's buffers, taps and the tree below them as ungated
clock tree (at 79282b1 they were scaled with the units):

============================ ========== ========== ========== =========================
Case                         Power (mW) VDD        VSS        Script
============================ ========== ========== ========== =========================
sign-off ir, workload        245.88     1.21%      1.00%      signoff
grid solve, now              245.88     1.43%      1.11%      79282b1 and 864e185
grid solve, goal rate        347.04     3.78%      2.94%      79282b1
grid solve, goal rate        338.29     3.11%      2.30%      864e185
============================ ========== ========== ========== =========================

The solve reads 18% above sign-off on VDD at today's power on this layout (1.43%
against 1.21%), as it read 6% above on the layout of 8954345. At the goal rate it gives
3.11% on VDD, over the 3% limit by 0.11 points, worst in the bank channel at (214.0,
146.6) um; VSS holds with 0.70 points. IR drop at the goal rate stays open on VDD by
this estimate.

Rebuild
-------

``.ci/run`` on a clean clone of d6e5f06 (the same flow files and RTL as 79282b1, with
an empty HOME and no build folder) ran ``make ci`` to its end with exit 0 in about
26 minutes, and its flow gave the signed-off layout's DEF and netlist byte for byte
(sha256 59a3556427b932fd... and 9302bdf9e1f04aa2...).

Not run
-------

* ``signoff run --release``: it allows nothing open, and the goal is open (runs,
  Release 1.0).
* drc reads 173 of the die's 864 windows, as the command draws them.
