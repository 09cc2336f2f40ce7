Throughput attempt 2: row B's late read always has the port, leaf queue of four
===============================================================================

Signed-off RTL
--------------

The signed-off RTL does not hold this attempt, its fix T1 or the synthesis setting of
bb04337. It is the RTL frozen earlier with the cache forward-progress change (way
reservation), 113,056 synthesized cells at LANES = 1 (commit 3d9ae80). Attempt 2's
114,798 cells with the forward-progress change's 3,231 come to about 118,000 cells (a
sum of the two changes, not a synthesis), beyond the 113,000 synthesized cells that a
flat sign-off run has fitted on this machine with 4 threads (150,000 ran out of
memory). A whole sign-off run that runs out of memory gives no verdict. The row check
bench (``make rows``, ``make rows-bad``) checks the attempt's held admission write and
stands only on the attempt's commits.

Change
------

Commit bb71345 (RTL of dmt_lane, dmt_lane_row_b, dmt_lane_leaves), from the loss table
of attempt 1 (runs, Throughput attempt 1), where the lane's own squashes on the steady
run were row B 4.30% and the leaf queue 7.04% of the turns:

* Row B in a unit of its own (dmt_lane_row_b). The stage-10 read of a level-2 step
  always has the port. An admission that meets it keeps its row B write in a hold
  register, which writes in the next cycle without a late read; no admission issues
  while the register holds a row. A root step that meets the late read or the held
  write is squashed, as before.
* Leaf queue of four entries (three before).

Review fix T1, commit 487a3d0: an admitted root step that the slot rule refuses makes
its context ready two cycles after the admission, so its next root step could read row
B while the held write still waited. The held context is now no ready candidate until
the write is done (dmt_lane_contexts), and the row check bench (``make rows``) checks
every step and macro read of rows A, B and C against the admission writes still
waiting. No bench run drove the case before the fix: the lane's assertion on it never
fired in the four-state simulator.

Commit bb04337 (tools/synth.tcl): synthesis infers clock gates in every build. At
487a3d0 the synthesis tool's automatic choice built the netlist without inferred gates
(122,612 cells) on its layout estimate; with gates it takes 114,798 cells and places
with more slack.

Runs
----

* Bench: tests/run_bench.sh in Verilator and in the four-state simulator at 487a3d0,
  12 of 12 pass in both (every record checked against the model; no model change).
* Row check: tests/run_rows.sh in Verilator and in the four-state simulator at
  487a3d0, 12 of 12 in both; ``make rows-bad`` stops at the first root read of a row B whose write was lost,
  as it must.
* Loss table: ``make losses`` at 487a3d0 (the figures are those of bb71345: the fix
  changes no rate figure).
* Synthesis: ``make THREADS=4 count``; placement: ``make THREADS=4 place`` then ``make
  check-slack``, SS 0.63 V 100 C, functional mode, ideal clocks.
* Function checks: ``signoff run signoff/dmt.toml --only
  lock,design,bench,coverage,mutants -j 4`` at 487a3d0, c9df300, 213b255 and c2646f1,
  each with an --out folder of its own under build/signoff.

Figures
-------

=================================== ============ ============ ============ ============
Figure                              Attempt 1    0700df1      487a3d0      bb04337
                                    (64b5cb5)    (attempt 2)  (fix T1)     (gates in
                                                                           every build)
=================================== ============ ============ ============ ============
workload, steps a lane-cycle        0.4254       0.4262       0.4262       0.4262
setup, rays a cycle                 0.0775       0.0775       0.0775       0.0775
steady, steps a lane-cycle          0.8662       0.9006       0.9006       0.9006
sametri, steps a lane-cycle         0.8919       0.9242       0.9242       0.9242
contexts that hold a ray (workload) 7.14         7.04         7.04         7.04
synthesized cells                   111,687      113,998      122,612      114,798
clock gates (instantiated and       --           1,239        282          1,239
inferred)
flip-flops                          26,660       27,328       27,328       27,328
placed setup slack, worst           --           +38.8 ps     +40.9 ps     +42.6 ps
placed cells                        --           137,497      146,986      139,517
=================================== ============ ============ ============ ============

The rate figures at 0700df1 and bb04337 are those of bb71345 and 487a3d0: neither
changes the RTL's behaviour. At every placement the worst path runs inside the lane's
step datapath, from stage 7 to stage 8 of dmt_step; the setup unit's worst placed
slack is +47.1 ps at bb04337.

Function checks (SIGNOFF PARTIAL, as --only gives; lock, design, bench 16 of 16,
coverage and mutants pass in each):

========== ============ ============ ================ ==================== =============
Commit     Lines        Branches     Mutants, all     Mutants, control     Survivors
========== ============ ============ ================ ==================== =============
487a3d0    98.05%       96.24%       29 of 30 (+1     17 of 20             11, 90, 91,
                                     equivalent)                           94
c9df300    98.05%       96.24%       29 of 30 (+1     17 of 20             11, 90, 91,
                                     equivalent)                           94
213b255    98.05%       96.24%       29 of 30 (+1     18 of 20             11, 90, 91
                                     equivalent)
c2646f1    98.05%       96.24%       29 of 30 (+1     18 of 20             11, 90, 91
                                     equivalent)
========== ============ ============ ================ ==================== =============

c9df300 adds the lane assertion behind survivor 91's answer, 213b255 the special-run
ray that catches survivor 94, c2646f1 the special-run ray with four-leaf steps (design
review, T11). Survivors 11 and 90 are drawn on the signed-off RTL too (function run on
704990e) and answered in the design review, Mutants. Survivors 91 and 94 are mutants of the attempts' RTL; their answers, as
the design review at c2646f1 gives them:

* 91, rtl/dmt_lane.sv:806 at 487a3d0, 'step_count_out == 3'd0' stuck at 1 in squash12:
  no port value changes. Since attempt 2 only a root step is squashed before stage 12
  (row B's port, the t_best write), and a root step is at level 0, so the leaf term of
  squash12 is 1 whenever the squash flag is set; the lane assertion of c9df300 (a
  squashed step in stage 12 is a root step at level 0) holds in all twelve runs. In the
  signed-off RTL a level-2 step is squashed before stage 12 too (row B lost to an
  admission), so the term decides there (by reading the RTL; the mutant was not run on
  the signed-off line).
* 94, rtl/dmt_setup.sv:700 at 487a3d0, 'rows_n | rows_e1' stuck at 0 in the load of r's
  element 8 (rh.z): the third row's diagonal zero keeps the sign chosen against n.z
  instead of e1.z or e2.z, so cv.z or ch.z reads +0 instead of -0 where n.z has the other
  sign and the row's other two products sum to exactly -0. Caught from 213b255 on by the
  special run's ray along the edge v = 0 of a tilted patch, whose hit has v = +0, and -0
  under the mutant. Those special vectors are not on the signed-off line.

Loss table
----------

Share of the window's issue turns, lane 0, at 487a3d0.

================================================ ========= ========= =========
Outcome                                          workload  steady    sametri
================================================ ========= ========= =========
committed step                                   42.61%    89.99%    92.72%
squash: row B, root read lost to a late read     0.00%     0.00%     0.00%
squash: row B, late read lost to an admission    0.00%     0.00%     0.00%
squash: t_best write refused                     0.00%     0.00%     0.00%
squash: leaf queue full                          0.07%     6.75%     2.25%
empty slot: no ready context, no ray from setup  56.11%    2.47%     4.20%
empty slot: admission held by the record port    1.21%     0.80%     0.83%
other outcomes (misses, retries, conflicts,      0.00%     0.00%     0.00%
slot rule, flush)
================================================ ========= ========= =========

================================================ ========= ========= =========
Figure                                           workload  steady    sametri
================================================ ========= ========= =========
turns in the window (cycles)                     16,324    1,378     1,689
rays admitted a cycle                            0.0773    0.1096    0.1468
leaves sent to the secant unit a cycle           0.2146    0.4652    0.4168
committed level-2 steps with 0 leaves            1,191     273       340
committed level-2 steps with 1 leaf              1,247     195       288
committed level-2 steps with 2 leaves            483       97        93
committed level-2 steps with 3 leaves            430       84        78
committed level-2 steps with 4 leaves            0         0         0
================================================ ========= ========= =========

Cause
-----

* Steady gains 0.866 to 0.901 and sametri 0.892 to 0.924: the row B squashes (4.30% and
  5.06% of the turns) are gone. The leaf queue's fourth entry takes its squashes from
  7.04% to 6.75% on steady and from 2.30% to 2.25% on sametri: steady's rays send 2.9
  leaves each, 0.465 leaves a cycle against the secant unit's one leaf every 2 cycles.
* The workload gains nothing (0.4254 to 0.4262): 56.1% of its turns find no ray from the
  setup unit, whose frame costs 40 cycles at each change of triangle.

Open
----

* The workload figure stays setup-bound at 0.426 against the goal's 0.90 (specification,
  Throughput; design review, T4).
* The leaf queue loses 6.75% of the steady run's turns; a longer queue does not raise the
  secant unit's rate, which bounds it.
