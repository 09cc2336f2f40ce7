DMT design review
=================

The plan was reviewed twice against the requirements before RTL. Each row gives a
failing case that the review showed, its severity, the design's answer and the test
or run that covers it. The state column gives the result of the test or run at the commit named in the
README.
High means a wrong or lost record or a missed target; medium means a lost rate or a
hard-to-close path.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 26 6 28 24 10

   * - Id
     - Failing case
     - Sev.
     - Answer
     - Test or run
     - State
   * - O1, L1
     - A context merges into miss entry E while E's fill lands; E wakes its sleepers before the context sleeps; its ray never ends.
     - High
     - A miss returns entry and generation; at commit the context sleeps only if that generation is still pending. An entry stays matchable two cycles after its fill; a match then retries.
     - bench misses (random latencies, fills landing in every stage of a merging step), watchdog and scoreboard in every run
     - pass: bench misses and every run's watchdog
   * - O2
     - A leaf popped with only t_near: the secant's second point is t_best = FLT_MAX and overflows.
     - High
     - Leaves never go through the stack. The secant unit solves the leaf's plane in closed form; no bracket end enters it.
     - bench special: t_max = FLT_MAX and 1e4 on thin leaves
     - pass: bench special
   * - O3
     - Rays on one triangle alternate lanes and read one bank every cycle: 0.50 steps a lane-cycle.
     - Med.
     - One bank read serves every lane asking for that line; rotating priority; the slot fill rule keeps one slot's rays off a shared bank unless they share the line.
     - bench workload figure; bench sametri prints its own rate
     - sametri 0.811 steps a lane-cycle; workload goal open (setup rate)
   * - O4
     - Round robin over 51 ready contexts makes the pop-to-pop interval 51 to 64 cycles.
     - Med.
     - 13 issue slots; a resident context issues again the cycle after its commit.
     - lane assertion in every run; bench single (one ray, 13 cycles a step)
     - pass: lane assertion in all twelve runs
   * - O5, B2
     - Setup at one ray per 8 cycles, and leaf and admission turns that cost slots, give 0.25 to 0.63 steps a lane-cycle.
     - Med.
     - Setup at one ray every 5 cycles at LANES = 1, at least LANES / S with S = 4.94; leaves skip the stack; the root step issues in the admission slot.
     - bench workload figure and setup rate; model steps per ray
     - open: workload 0.339 steps a lane-cycle, setup-bound
   * - L2
     - Reset with 16 requests in flight: an old response fills under a new tag; 32 requests on a 16-credit link.
     - High
     - The credits, sequence number and response handling reset with rst_n; a response with nothing outstanding is dropped and flagged.
     - bench reset: reset with misses outstanding, then a beat in the first cycle after release
     - pass: bench reset
   * - L3
     - A clock gate closed during reset leaves gated registers at power-up values.
     - High
     - Every clock gate opens during reset.
     - gate simulation from random and all-ones starts
     - pass: gate simulation of the synthesized and routed netlists of b1d4bd0 from three random starts and all ones (whole sign-off run, 24 of 24)
   * - L4
     - A zero slope gives inf - inf and a NaN crossing.
     - High
     - Setup marks zero slopes; such an axis uses a side test of the origin, ties inside.
     - bench special: head-on rays with +0 and -0, rays parallel to an edge and to the base plane
     - pass: bench special
   * - L5
     - Flush with rays in flight: old corners meet new corrections.
     - High
     - After the clear, every busy context restarts at the root over its original interval.
     - bench flush: rewrite the blocks and flush in mid-traffic
     - pass: bench flush
   * - L6
     - A ray at the step limit ends with a leaf outstanding; the late answer lands in the context's next ray.
     - High
     - The ray drains until its leaves return.
     - bench steplimit: limit 3 with leaves in flight
     - pass: bench steplimit
   * - L7
     - A constant L1 request bit at LANES = 2.
     - Med.
     - The request carries context, sequence and parity over thirds; no field depends on LANES.
     - structure check on the final netlist
     - pass: structure check on the routed netlist of b1d4bd0 (whole sign-off run, 7 of 7; no constant output)
   * - B1
     - Seven lane macros in one column need 275 um of a 228 um height.
     - Med.
     - One row of seven macros a lane under the western banks, in mirrored pairs.
     - floorplan picture and placement congestion
     - pass: no overflow in the placement's global route; routed layout of b1d4bd0: free tracks on every global-route edge (526 edges over the capacity less the router's 10% reserve), 0 router violations
   * - B3
     - FP32 crossings and 148 flip-flops a context bring 140,000 to 160,000 cells.
     - High
     - Integer crossings in block floating point; ray state and records in macros.
     - first synthesis, cells by unit
     - open: 111,416 cells at LANES = 1, 36% over (runs, First synthesis)
   * - B4
     - A flop before a synchronous macro makes the bank read two cycles.
     - Med.
     - Stage 3 crosses to a bank-side register; stage 4 drives the macro pins; stage 5 reads.
     - lane assertion; placed timing of stages 3 to 5 at SS
     - pass: lane assertion; routed timing of stages 3 to 5 at SS on b1d4bd0 (make lane-stages, 9 of 9: +34.5 ps into stage 3, +76.6 ps into the bank macros' pins, +103.8 ps from a macro read to its register)
   * - B5
     - Overflow handling needs a read that the stack lacks.
     - Low
     - The stack cannot overflow: at most seven entries are ever in use (specification, A step), so no drop path is built.
     - lane assertion on every commit
     - pass: lane assertion in all twelve runs

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 26 6 28 24 10

   * - Id
     - Failing case
     - Sev.
     - Answer
     - Test or run
     - State
   * - R1
     - A ray meeting a flat leaf exactly gives a bracket of one point whose ends both read zero: no sign change, no hit.
     - High
     - The leaf's plane is solved in closed form; no sign change is needed. A ray parallel to the leaf (coplanar too) gives no hit.
     - bench special: flat leaf at height 3, ray down from 8; independent double-precision check in the model
     - pass: bench special, model's double-precision check
   * - R2
     - Outward rounding lets a leaf survive that the ray does not pass over; its plane, extended, gives a hit there.
     - High
     - A hit is accepted only inside the leaf, tested in FP32 from the local ray, with one owner for every shared edge.
     - bench special: off-leaf bracket case
     - pass: bench special
   * - R3
     - Three lines of one two-way set, each needed by a sleeping ray, evict each other forever.
     - High
     - Not fixed: a woken context can find its line evicted again. Listed as open.
     - bench evict (probe)
     - open: bench evict passes as a probe; no reservation is built
   * - R4
     - Port budgets counted from the clk pin leave 67 ps for an L1 output behind 380 ps of insertion.
     - Med.
     - Port delays count from the mean clock arrival at the registers (specification, Clocks and constraints), so the insertion is outside the budget.
     - sign-off clocks and slack at both corners
     - open: clock reference specified; slack with the tree not signed off yet
   * - R5
     - A finished ray keeps its slot while its last leaves are refined: 6 steps in 7 or 8 turns.
     - Med.
     - A commit that empties the stack frees the slot; the context drains outside the ring.
     - bench workload figure
     - built; workload figure open (setup rate)

Throughput review
-----------------

The review of the throughput changes (specification, Throughput; runs, Throughput
attempts 1 to 3) against the RTL and the goal.

.. list-table::
   :header-rows: 1
   :widths: 6 26 6 28 24 10

   * - Id
     - Failing case
     - Sev.
     - Answer
     - Test or run
     - State
   * - T1
     - An admission's row B write waits in the hold register while its root step, refused by the slot rule in stage 2, makes the context ready; the context's next root step reads row B before the write.
     - High
     - The held context is no ready candidate until its row is written (dmt_lane_contexts, commit 487a3d0). Rows A and C: row A is written in the admission's cycle; row C's held id write goes before any record read.
     - row check bench over the twelve runs (``make rows``, Verilator and poppy), with its bad case (``make rows-bad``: row B writes lost); lane assertion that no step of the held context issues
     - pass: 12 of 12 in both simulators at 487a3d0, longest wait of a row B write 10 cycles; the bad case stops at the first root read
   * - T4
     - Within the cell budget the setup unit gives at most about 0.077 rays a cycle, so about 0.43 steps a lane-cycle; the changes listed for the budget cost about 4,600 cells against 3,175 of headroom.
     - High
     - Accepted: the frame lookahead that 0.90 needs does not fit the budget at LANES = 1. The RTL holds attempts 1 and 2; attempt 3 (two setup units in turn) reached 0.775 at 159,343 cells and was reverted.
     - bench workload figure; synthesis of each attempt (runs, Throughput attempts 1 to 3)
     - open: 0.426 steps a lane-cycle at 0.0775 rays a cycle and 114,798 synthesized cells (bb04337); goal pending
   * - T5
     - Two frame registers (in use, next) cap the setup unit at 0.163 rays a cycle, at most 0.894 steps a lane-cycle.
     - Med.
     - The specification's plan takes three frame registers (in use, next, being computed).
     - attempt 3: two units, each one frame, give 0.1405 rays a cycle and 0.775 with a 40-cycle frame on the ray schedule
     - answered in the specification (Throughput, Setup); the plan is not built
   * - T9
     - A row of the ray-beat queue needs at least 306 bits (id, origin, direction, t range, line), more than a 256-bit macro row.
     - Low
     - The specification gives 306 bits: two 64 x 256 macros side by side, or flip-flops. Attempt 3 keeps 272 bits a row and the run's line with its triangle, since each of its queues holds one run.
     - specification, Throughput, Setup
     - answered in the specification
   * - T10
     - Row C's port arbitration is not stated.
     - Low
     - Stated in the specification (Pipeline of a lane): hit write, then admission id write (held one cycle behind a result), then record read. The copy of t_min and t_max in row C that the plan named is dropped: root steps still read row B.
     - bench special and steady (hit writes, id writes held behind results, record reads); row check bench (no record read of a row C whose id write waits)
     - pass: 12 of 12 row check runs at 487a3d0
   * - T11
     - Four-leaf bursts occur; the specification says none does.
     - Low
     - Corrected in the specification: four children survive where the ray's path stays within a node's shell across a midpoint, as a ray in a flat patch's plane does. The step datapath and a leaf queue entry take four leaves.
     - special run: a ray in the flat patch's plane (dh = 0) with two level-2 steps that keep four children; model walk of every run's vectors (``python3 scripts/leaf_bursts.py``)
     - pass: the ray has no hit, so the block walks it as the model does (the special run checks its steps exactly): two four-leaf steps, sent again with the run's rays without a hit, all records equal to the model's; the other runs' vectors hold none
   * - T12
     - The Throughput section contradicts Contexts and issue slots and Pipeline of a lane (admission into free contexts, a leaf queue of 8); four queue entries suffice.
     - Low
     - The section now gives what the RTL holds and marks the rest as not built; the leaf queue holds four entries.
     - loss bench: full-queue squashes 0.07% of the workload's turns at 0.426 and 1.70% at 0.775 (attempt 3)
     - answered in the specification

Mutants
-------

The whole sign-off run's mutant draw (runs, Whole sign-off run on the routed layout)
left three survivors, and the function run at 487a3d0 (``signoff run
signoff/dmt.toml --only lock,design,bench,coverage,mutants``: 29 of 30 over all modules
with one more proved equivalent, 17 of 20 in control logic) drew the survivors in
dmt_fp_add and dmt_lane_contexts again and two more; at c2646f1 the same draw gives 29
of 30 and 18 of 20. Each has its answer:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Mutant
     - Effect at the ports
     - Answer
   * - rtl/dmt_regs_counter.sv:16, the rays-in counter's low-bits carry stuck at 1
     - RAYS_IN reads wrong once 65,534 rays have been accepted.
     - caught: the special run sends its bad rays again until RAYS_IN passes 2^16 + 4 and checks RAYS_IN and RAYS_OUT exactly; with the mutant applied by hand it fails (RAYS_IN reads 000a0004 for 00010004)
   * - rtl/dmt_fp_add.sv:36, the NaN test of the second operand inverted in the setup unit's adder 3
     - None for a legal input: that operand is a component of p0 (w = o - p0), and a NaN or infinite p0 component always makes the triangle degenerate, whose record does not depend on w.
     - survivor: the special run's triangles with +inf, -inf and NaN in each component of p0 drive the case; w differs under the mutant, every record equals the model's
   * - rtl/dmt_lane_contexts.sv:230, the claimed context's compare inverted in the free-context mask
     - None: it changes the free context only in the cycle after an admission, and the setup unit offers at most one ray every 5 cycles, so no admission reads it.
     - survivor: in a trace of the misses run the free context differs in 12 such cycles and no admission falls in one
   * - rtl/dmt_lane.sv:806, 'step_count_out == 3'd0' stuck at 1 in squash12 (function run at 487a3d0, survivor 91)
     - None: since attempt 2 only a root step is squashed before stage 12 (row B's port, the t_best write), and a root step is at level 0, so the leaf term of squash12 is 1 whenever the squash flag is set.
     - survivor: the lane assertion added at c9df300 (a squashed step in stage 12 is a root step at level 0) holds in all twelve runs; no input reaches the mutant's case
   * - rtl/dmt_setup.sv:700, 'rows_n | rows_e1' stuck at 0 in the load of r's element 8 (rh.z), where the frame loads the rows [n]x and [e1]x (function run at 487a3d0, survivor 94)
     - The third row's diagonal zero keeps the sign chosen against n.z (set D) instead of e1.z (set B) or e2.z (set C). cv.z or ch.z then reads +0 instead of -0 where n.z has the other sign and the row's other two products sum to exactly -0, as where n.x * e1.y = -0 and n.y * e1.x = +0. The sign of that zero reaches a record where the ray runs along the edge v = 0: ov and dv then are zeros whose signs decide the sign of the hit's v.
     - caught: the special run's ray along the edge v = 0 of a tilted patch (e1.z < 0 < n.z, cv.z = -0, origin y = -0, dv = 0) hits with v = +0, and -0 under the mutant; with the mutant applied by hand the special run fails at that ray's record
