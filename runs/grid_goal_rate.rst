Goal-rate grid estimate of release 1.0
======================================

The goal-rate estimate (``make grid-power grid-goal-ir``) scales a sign-off run's
instance powers from the workload's rate to the goal of 0.90 steps a lane-cycle, then
solves the routed grid at both powers. Until e591ea4 the workload's rate was the
script's default of 0.339, the rate of an earlier layout, so the release run's grid
step scaled release 1.0's power up by 2.655 to 422.35 mW and read 4.98% on VDD. That
figure was not this layout's.

The power script now takes the rate from the run's own figure
bench_steps_per_lane_cycle and stops when the run has none (a third bad case,
no_rate, in ``make grid-power-bad``). Run on 2026-12-23 with the script of e591ea4 on
the release run's folder (build/signoff/dmt and the routed database of 1f62f9e):
``make grid-power grid-goal-ir FLOW_DIR=<release>/build/flow GRID_RUN=<release>/build/signoff/dmt
THREADS=4``, 38 s.

==================== ============= =============
Figure               Before        After
                     (rate 0.339)  (rate 0.9202)
==================== ============= =============
Scale to the goal    2.6549        0.9780
Power at the goal    422.35 mW     278.73 mW
Rail current         603.4 mA      398.2 mA
Cells, mean density  6.57 uA/um2   2.61 uA/um2
Cells, densest 10.8  21.42 uA/um2  8.60 uA/um2
um square
Grid solve, VDD      4.98%         1.85%
Grid solve, VSS      not read      1.62%
==================== ============= =============

The "before" column comes from the grid step of the release run (runs, Release 1.0);
the "after" column from the run above. The solve at the run's own power, which does
not depend on the rate, read 1.89% on VDD and 1.65% on VSS in both, against sign-off's
1.52% and 1.33%. The worst point is a bank channel's row at (213.9, 146.6) um on VDD
and the row end beside it on VSS.

The estimate is an own measure beside sign-off's ir check, not a sign-off. Since the
workload runs above the goal rate, sign-off's ir figure at the workload's power is the
larger load, and the estimate at the goal rate now falls slightly below it.
