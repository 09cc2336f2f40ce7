Throughput losses of the lane at RTL freeze
===========================================

Run
---

``make losses`` (tests/run_losses.sh) on the RTL of commit 686bc9f (RTL freeze 399c253,
unchanged since), Verilator 5.046 with the sign-off's switches, seed 1, clk 0.952 ns.
The loss bench (tb/dmt_loss_tb.sv) is the top-level bench unchanged, wrapped with probes
of lane 0 that read the block through hierarchical references and drive nothing; the
sign-off's bench reaches nothing inside the block, so the probes stay out of it. The
window is the one of the rate figure: from the bench's first STEPS read to its second.

Each cycle is one issue turn of the lane (slot k issues when the ring counter is k). A
turn that issues a step counts at that step's first outcome; a turn that issues nothing
counts by the reason. The outcomes add up to the turns, or the run fails
(``make losses-bad`` leaves one class uncounted and passes only when that check stops the
run).

Signed-off RTL
--------------

The signed-off RTL is the RTL frozen earlier with the cache forward-progress change (way
reservation; RTL unchanged since 3d9ae80). ``make losses`` and ``make losses-bad`` ran on
commit 70b4e25, the merge that brings this record onto the signed-off line (RTL and
bench of 38f53a6), Verilator 5.046, seed 1, clk 0.952 ns:

* ``make losses``: 3 of 3 runs pass. Every figure of the tables below is the same as at
  686bc9f, to the last count (workload 20,551 turns, 6,969 committed steps; steady 1,508
  and 1,251; sametri 1,954 and 1,585). The rate runs warm the cache before the window
  and miss nowhere in it, so the way reservation takes no turn.
* ``make losses-bad``: 1 of 1 passes as a bad case: the sum check stops the workload
  run (outcomes add up to 13,582, not the window's 20,551 turns).

Two details of the loss bench differ from the one that made the figures at 686bc9f;
neither changes a count:

* The window is found from the bench's register driver (the completion of the run's
  first and second reads of STEPS), not from a flag that the bench sets, so that the
  signed-off bench stays as it is. The tables are named by the run (workload, steady,
  sametri).
* The bad case leaves the committed step class uncounted (at 686bc9f the t_best write
  class); every rate run commits steps, so the bad case does not depend on a loss that a
  change of the lane can remove.

Loss table
----------

Share of the window's issue turns, lane 0.

================================================ ========= ========= =========
Outcome                                          workload  steady    sametri
================================================ ========= ========= =========
committed step                                   33.91%    82.96%    81.12%
miss (context leaves its slot)                   0.00%     0.00%     0.00%
squash: bank conflict                            0.00%     0.00%     0.00%
squash: miss retry                               0.00%     0.00%     0.00%
squash: row B collision                          0.20%     5.70%     5.22%
squash: t_best write refused                     0.41%     1.26%     1.54%
squash: leaf queue full                          0.11%     5.31%     1.33%
fill refused by the slot rule                    0.00%     0.00%     0.00%
flush hold                                       0.00%     0.00%     0.00%
empty slot: no ready context, no ray from setup  64.34%    4.31%     9.42%
empty slot: no ready context, no free context    0.00%     0.00%     0.00%
empty slot: admission held by the record port    1.02%     0.46%     1.38%
================================================ ========= ========= =========

================================================ ========= ========= =========
Figure                                           workload  steady    sametri
================================================ ========= ========= =========
turns in the window (cycles)                     20,551    1,508     1,954
steps a lane-cycle (STEPS register)              0.3389    0.8342    0.8112
committed steps a turn (probe)                   0.3391    0.8296    0.8112
rays admitted a cycle                            0.0617    0.1028    0.1295
root steps issued a cycle (with reissues)        0.0660    0.1353    0.1648
contexts that hold a ray, mean of 64             5.65      14.65     14.76
leaves sent to the secant unit a cycle           0.1700    0.4184    0.3552
committed level-2 steps with 0 leaves            1,190     279       354
committed level-2 steps with 1 leaf              1,246     192       283
committed level-2 steps with 2 leaves            479       97        93
committed level-2 steps with 3 leaves            430       83        75
committed level-2 steps with 4 leaves            0         0         0
================================================ ========= ========= =========

The probe's share and the STEPS figure differ by the register read's latency at the
window's ends (0.0002 on the workload run).

What it shows
-------------

* Workload: the lane is starved. 64.3% of the turns find an empty slot, no ready
  context and no ray at the setup unit's output. The setup unit admits 0.0617 rays a
  cycle, and the lane commits 5.50 steps for each (the model's sequential walk takes
  4.94; the block culls with an older t_best, DMT specification, Leaf intersection).
  The lane's own squashes take 0.72%.
* Contexts never fill: 5.65 of 64 hold a ray on the mean. A ray enters a context only
  when it issues its root step in a free slot, so the pool holds at most the 13 residents
  plus the rays that drain or wait for the egress, whatever the setup unit offers.
* Steady and sametri (one triangle, no frame computation): the lane's own losses are
  12.3% and 8.1% of the turns. Row B collisions (an admission's write or a root step's
  stage-1 read against a level-2 step's stage-11 read) take 5.7% and 5.2%; a full leaf
  queue takes 5.3% on steady, whose rays send 2.89 leaves each (0.418 leaves a cycle
  against the secant unit's 0.5); refused t_best writes take 1.3% and 1.5%.
* No step of these runs sends four leaves. Four children survive only where the ray's
  path stays within a node's shell across a midpoint, as in a flat patch's plane (DMT
  specification, Throughput; design review, T11); the workload holds no such ray. On
  the workload 31% of the committed steps send leaves, 1.62 on the mean.
* Misses, retries, bank conflicts, the slot rule and flush holds cost nothing in these
  runs: the cache is warm and LANES = 1.

Open
----

* The probes watch lane 0 only; at LANES = 1 that is the whole block.
* The workload window starts 300 cycles into the fast phase, since every context never
  holds a ray (the bench's rate measure; DMT specification, Verification).
