Throughput attempt 1: shorter frame schedule, setup skid register, t_best pending write
=======================================================================================

Signed-off RTL
--------------

The signed-off RTL does not hold this attempt. It is the RTL frozen earlier with the
cache forward-progress change (way reservation), 113,056 synthesized cells at LANES = 1
(commit 3d9ae80). Attempt 1 took 1,862 cells over the RTL freeze (111,687 against
109,825); with the forward-progress change's 3,231 cells the sum is about 114,900
cells (a sum of the two changes, not a synthesis), beyond the 113,000 synthesized cells
that a flat sign-off run has fitted on this machine with 4 threads (150,000 ran out of
memory). A whole sign-off run that runs out of memory gives no verdict.

Change
------

Commit 64b5cb5 (RTL of dmt_setup and dmt_lane_contexts), from the loss table at RTL
freeze (runs, Throughput losses at RTL freeze), where the lane found no ray from the
setup unit in 64.3% of its turns:

* Frame: six operand sets instead of seven, ordered along the chain e2, cu, det, inv,
  with cv and ch in the steps between its links; the first ray of a new triangle
  enters 40 cycles after the frame starts (55 before). The operations and their order
  are the specification's, so every result is unchanged.
* Skid register at the setup unit's output: a finished ray that no lane takes moves
  into it, and the pipeline stops only when two finished rays wait.
* t_best pending write: a root step's t_best write that meets a result waits one cycle
  in a pending register instead of squashing the step.

Runs
----

* Bench: ``tests/run_bench.sh verilator`` at 64b5cb5, 12 of 12 pass (every record
  checked against the model; the block stays bit-exact with no model change).
* Loss table: the loss bench of 0700df1 on the RTL of 64b5cb5 (``make losses``).
* Synthesis: ``make THREADS=4 count`` at 64b5cb5.
* Placement: attempt 1 alone was not placed. ``make THREADS=4 place`` then ``make
  check-slack`` ran at 0700df1 (attempts 1 and 2 together, the specification's text
  after them), SS 0.63 V 100 C, ideal clocks; its figures stand in the table below and
  in the record of attempt 2.
* Function checks: not run at 64b5cb5; they ran on the branch after the review's fix
  T1 (record of attempt 2).

Figures
-------

==================================== ============ ============ =====================
Figure                               RTL freeze   Attempt 1    Run
==================================== ============ ============ =====================
workload, steps a lane-cycle         0.3389       0.4254       bench
setup, rays a cycle                  0.0617       0.0775       bench
steady, steps a lane-cycle           0.8342       0.8662       bench
sametri, steps a lane-cycle          0.8112       0.8919       bench
contexts that hold a ray (workload)  5.65         7.14         loss bench
synthesized cells                    109,825      111,687      synthesis
flip-flops                           26,112       26,660       synthesis
synthesis slack estimate             -53 ps       -132 ps      synthesis (estimate
                                                               of the layout)
placed setup slack, worst            +16.6 ps     +38.8 ps     placement at 0700df1
                                                  (with        (attempts 1 and 2)
                                                  attempt 2)
placed cells                         139,495      137,497      placement at 0700df1
                                                  (with
                                                  attempt 2)
==================================== ============ ============ =====================

At 0700df1 the synthesis inferred 1,239 clock gates and gave 113,998 cells (27,328
flip-flops); the worst placed path runs inside the lane's step datapath (stage 7 to
stage 8 of dmt_step), not in the setup unit, whose worst placed slack is +47.3 ps.

Loss table
----------

Share of the window's issue turns, lane 0.

================================================ ========= ========= =========
Outcome                                          workload  steady    sametri
================================================ ========= ========= =========
committed step                                   42.52%    86.48%    89.30%
squash: row B, late read lost to an admission    0.75%     4.30%     5.06%
squash: t_best write refused                     0.00%     0.00%     0.00%
squash: leaf queue full                          0.25%     7.04%     2.30%
empty slot: no ready context, no ray from setup  55.21%    1.20%     2.47%
empty slot: admission held by the record port    1.27%     0.99%     0.86%
other outcomes (misses, retries, conflicts,      0.00%     0.00%     0.00%
root read lost, slot rule, flush)
================================================ ========= ========= =========

Cause
-----

* The workload gains 26%: the setup unit's mean run of 5.04 rays now costs 65 cycles
  (40 of frame, 25 of rays) instead of 80, 0.0775 rays a cycle. The lane is still
  starved in 55% of its turns; the frame on the shared units is the limit.
* The t_best squashes (1.3% of steady's turns, 0.41% of the workload's) are gone.
* Steady and sametri gain from the skid register (fewer empty slots) and the t_best
  write; their remaining losses are row B (4.3%, 5.1%) and the leaf queue (7.0%, 2.3%).

Open
----

* The synthesis estimate of the layout worsened from -53 to -132 ps; placement at
  0700df1 gives +38.8 ps at SS with ideal clocks, so the estimate did not hold at
  placement. Attempt 1 alone was not placed.
