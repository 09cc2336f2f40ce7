Throughput attempt 3: frame lookahead by two setup units in turn
================================================================

Signed-off RTL
--------------

The signed-off RTL does not hold this attempt. It is the RTL frozen earlier with the
cache forward-progress change (way reservation), 113,056 synthesized cells at LANES = 1
(commit 3d9ae80). Attempt 3's 159,343 cells are beyond both the 113,000 synthesized
cells that a flat sign-off run has fitted on this machine with 4 threads and the
150,000 that ran out of memory; with the forward-progress change's 3,231 cells the sum
is about 162,600 (a sum of the two changes, not a synthesis).

Change
------

Commit 420ebcf (RTL: dmt_setup_pair, a new unit; dmt_setup gains the output
offer_admit; dmt instantiates dmt_setup_pair as u_setup), from the loss table of
attempt 2 (runs, Throughput attempt 2): 56.1% of the workload's turns find no ray from
the setup unit, whose frame costs 40 exposed cycles at each change of triangle, one
every 5.04 rays.

The coarsest frame lookahead, built from units that exist, so that every record stays
bit-exact with no model change:

* Two setup units (dmt_setup, unchanged but for offer_admit) behind one pair port. A
  run of pairs on one triangle (triangle beat bits [481:64] equal) goes to one unit,
  the next run to the other, so that one unit's frame runs while the other's rays
  still enter.
* Each unit has a queue of 8 ray beats (id and body, 272 bits a row, flip-flops) and a
  register for its run's triangle. A new run goes to the unit whose queue has emptied.
  The run compare is registered, so that the link's ready sees no 418-bit compare.
* The units' admissions and direct records leave through one port each, in rotation;
  the arbiter reads each unit's waiting ray (offer_admit), not the lanes' ready.

Runs
----

* Bench: tests/run_bench.sh in Verilator and in the four-state simulator at 420ebcf,
  12 of 12 pass in both.
* Row check: ``tests/run_rows.sh verilator`` at 420ebcf, 12 of 12.
* Loss table: ``make losses`` at 420ebcf.
* Synthesis: ``make THREADS=4 count`` at 420ebcf (clock gates in every build, as at
  bb04337).
* Placement: not run; the synthesized design is 46,343 cells over the budget.

Figures
-------

=================================== ============ ============
Figure                              bb04337      420ebcf
                                    (attempt 2)  (attempt 3)
=================================== ============ ============
workload, steps a lane-cycle        0.4262       0.7753
setup, rays a cycle                 0.0775       0.1405
steady, steps a lane-cycle          0.9006       0.9008
sametri, steps a lane-cycle         0.9242       0.9256
single ray, warm, cycles            142          147
contexts that hold a ray (workload) 7.04         13.77
synthesized cells                   114,798      159,343
setup unit's cells                  30,924       77,008
flip-flops                          27,328       38,911
synthesis estimate of the layout    -112 ps      -232 ps
=================================== ============ ============

Loss table
----------

Share of the window's issue turns, lane 0.

================================================ ========= ========= =========
Outcome                                          workload  steady    sametri
================================================ ========= ========= =========
committed step                                   77.51%    89.86%    92.55%
squash: leaf queue full                          1.70%     6.79%     2.32%
empty slot: no ready context, no ray from setup  18.81%    2.52%     4.27%
empty slot: admission held by the record port    1.98%     0.84%     0.85%
other outcomes (misses, retries, conflicts, row  0.00%     0.00%     0.00%
B, t_best, slot rule, flush)
================================================ ========= ========= =========

================================================ ========= ========= =========
Figure                                           workload  steady    sametri
================================================ ========= ========= =========
turns in the window (cycles)                     8,869     1,311     1,638
rays admitted a cycle                            0.1391    0.1098    0.1465
leaves sent to the secant unit a cycle           0.3871    0.4638    0.4200
================================================ ========= ========= =========

Cause
-----

* The workload gains 0.426 to 0.775: the setup rate goes 0.0775 to 0.1405 rays a cycle,
  and the lane's empty turns 56.1% to 18.8%. Each unit still computes its frame on its
  own ray schedule (40 cycles), so a run costs a unit 40 + 5n cycles, and two units give
  at most twice attempt 2's rate (0.155 rays a cycle); runs of 2 and 3 rays leave a unit
  waiting on its frame while the other has no run.
* The single ray takes 5 cycles more: the registered run compare and the queue.
* Steady and sametri do not change: one triangle, no frame after the first.

Decision
--------

Reverted in the next commit (4095416). The design synthesizes to 159,343 cells
against the 113,000 that a flat sign-off run has fitted with 4 threads (150,000 ran out
of memory): the second setup unit and its queues take 44,545 cells. A frame lookahead
within the budget needs frame units of their own (about 12,000 cells, specification,
Throughput, Budget) and cells recovered elsewhere; the figure of 0.775 is the measured
gain of overlapping the frame with the rays of the run before.
