Frame lookahead
===============

Cause
-----

On the RTL with the lane fixes of attempts 1 and 2 and the forward-progress change
(d9e1612), the workload run gave 0.4262 steps a lane-cycle at 0.0775 rays a cycle from
the setup unit, whose frame computation held the ray schedule for 40 cycles at every
change of triangle (runs, Throughput attempts 1 to 3). The lane itself gave 0.9006 on
one triangle (steady), so the setup unit was the limit.

Change
------

Commit 16b3362 computes each new triangle's frame on frame units of their own while the
rays of the triangles before it still enter (specification, Setup queue and frame
units):

* a queue of ten rays ahead of the schedule, whose entry compares each pair's triangle
  with the newest one and starts a new triangle's frame into one of three frame
  registers;
* two frame engines of one multiplier and one adder each, sharing one reciprocal, 43
  cycles a frame and one frame every 21 cycles together;
* the rays copy their frame into the schedule's step registers as they enter;
* four waiting rows after the schedule (one skid register before) and a leaf queue of
  six entries (four before);
* 60 scan chains (44 before) for 37,177 flip-flops.

The queue's depth follows from the frame's latency. A pair on a new triangle behind a
full queue of q rays finds 5(q - 1) cycles of entries ahead of it and needs 44 (the
compare cycle and the frame's 43), so q = 10. The depths of the waiting rows and the
leaf queue were chosen from the loss bench: with one waiting row the lane found no ray
in 7.2% of its turns while the schedule stood still for 20% of the window, since free
slots come in bursts as rays end together.

Runs
----

* Bench: tests/run_bench.sh in Verilator and in the four-state simulator at 16b3362,
  13 of 13 runs (frames then as a run of its own) in both; at 156d25d frames runs after
  registers in the same simulation (the sign-off takes at most twelve runs), 12 of 12 in
  Verilator, and that run in the four-state simulator.
* Frame units: ``make frames`` (2,587 frames bit for bit against the model, in
  Verilator and in the four-state simulator), ``make frames-bad`` fails as it must.
* Row check: ``make rows`` 12 of 12, ``make rows-bad`` stops at the first root read.
* Loss bench: ``make losses`` and ``make losses-bad`` at 16b3362.
* Synthesis ``make THREADS=4 count``; placement ``make THREADS=4 place``; layout ``make
  THREADS=4 gds``, all at 16b3362 with the flow of 156d25d.
* Function checks: ``signoff run signoff/dmt.toml --only lock,design,bench,coverage,mutants
  -j 4`` at 156d25d.

Loss table
----------

Workload run, lane 0, 7,471 issue turns in the window (make losses at 16b3362), beside the
RTL before the change:

=============================================== =========== ===========
Outcome                                         487a3d0     16b3362
=============================================== =========== ===========
committed step                                  42.61%      91.98%
empty slot, no ready context, no ray from setup 56.11%      3.08%
squash, leaf queue full                         0.07%       2.90%
empty slot, admission held by the record port   1.21%       2.03%
rays admitted a cycle                           0.0773      0.1633
contexts holding a ray                          7.04        18.26
leaves a cycle                                  0.2146      0.4682
setup occupancy (rays over one every 5 cycles)  0.39        0.82
secant occupancy (leaves over one every 2)      0.43        0.94
workload, steps a lane-cycle                    0.4262      0.9202
=============================================== =========== ===========

The 487a3d0 column is attempt 2's record (runs, Throughput attempt 2); d9e1612 holds the
same lane and setup unit with the forward-progress change, which takes no turn in the
rate window, and gives the same figure. The setup occupancy there is its rate over one
ray every 5 cycles, and the secant's its leaves over one every 2. At 16b3362 the head of the queue waited for its frame at 55 of 1,277 step ends, and the schedule
stood still with every waiting row full for 1,086 cycles.

Depths measured on the workload run (make losses, one build each):

============ ============= ========== ===========================
Queue        Waiting rows  Leaf queue Workload, steps a lane-cycle
============ ============= ========== ===========================
10           1             4          0.8719
10           1             8          0.8906
10           2             4          0.8981
10           4             4          0.9067
10           2             6          0.9086
10           2             8          0.9127
10           4             8          0.9189
8            2             8          0.8980
8            4             6          0.9090
10           4             6          0.9202
============ ============= ========== ===========================

Size and placement
------------------

============================== ============ ============
Figure                         d9e1612      16b3362
============================== ============ ============
synthesized cells              115,873      143,334
flip-flops                     27,718       37,177
setup unit cells               30,615       55,712
placed cells                   --           169,037
placed cell area (um2)         --           27,070
utilization of the core        --           70.6%
placed setup slack, SS, ideal  --           +14.3 ps
============================== ============ ============

The outline stays as frozen (355.968 x 239.760 um), so the core holds cells and macros at
70.6% against the 63% that sized it. At placement the global route found no edge over
capacity; the tightest window, at (204.1, 80.9) um, needs 123% of what detailed routing
can fill, and 14.0% of the die is above 100% (121% and 10.6% on the placement of 79282b1).
The worst placed paths are inside the secant unit's and the setup unit's FP32 units
(+14.3 and +16.6 ps).

Layout
------

``make THREADS=4 gds`` at 16b3362:

============================== ================= =================
Figure                         route stage       after the ECO
============================== ================= =================
router violations              3                 0
wiring faults, DRC markers     --                0, 0
setup at SS (extracted)        +9.1 ps           +9.0 ps
hold at FF (extracted)         -12.2 ps          +10.0 ps
hold buffers                   9,865 (2.34%)     10,077 (2.39%)
cells                          173,626           173,843
============================== ================= =================

The scan reorder moved 31,172 of 37,117 links and took the scan wire from 167.8 mm to
101.5 mm. The ECO rerouted one marker net and repaired hold at FF from -12.2 ps.
