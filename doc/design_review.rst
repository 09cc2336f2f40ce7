DMT design review
=================

The plan was reviewed twice against the requirements before RTL; the forward-progress
change, the throughput changes, the frame lookahead and change 1.1 were reviewed after
it, each before its RTL was signed off. Each row gives a failing case, its severity,
the design's answer and the test or run that covers it. The state column gives the
result of the test or run at the commit that it names, or at the commit named in the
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
     - A miss entry reserves the way that its fill writes and keeps it until every context that waited on it has committed a hit; a miss in a set whose two ways are both kept, or with no free entry, is bounced and its context leaves the slot (specification, Cache and misses; bound in Forward progress).
     - bench starve (after evict): three lines 16 KB apart in one set under groups of rays that miss and wake together, L1 latency 100; forward-progress bound on every ray in every run; L1 model: outstanding requests of one set name different ways
     - pass at a0daa84: bench starve and every run within the bound (run record "Forward progress on one cache set"); the design before passed the bound in this run too, but fails the way check; pass in the whole sign-off run of 79282b1 (bench 16 of 16, gate simulation 24 of 24)
   * - R4
     - Port budgets counted from the clk pin leave 67 ps for an L1 output behind 380 ps of insertion.
     - Med.
     - Port delays count from the mean clock arrival at the registers (specification, Clocks and constraints), so the insertion is outside the budget.
     - sign-off clocks and slack at both corners
     - pass: whole sign-off run of 79282b1, slack 42 of 42 at both corners in both modes (setup +20.6 ps at SS, hold +9.2 ps at FF), clocks 16 of 16 (port skew 30.7 ps)
   * - R5
     - A finished ray keeps its slot while its last leaves are refined: 6 steps in 7 or 8 turns.
     - Med.
     - A commit that empties the stack frees the slot; the context drains outside the ring.
     - bench workload figure
     - built; workload figure open (setup rate)

Review of the forward-progress change
-------------------------------------

The way reservation of R3 was reviewed against the specification's Cache and misses
and Forward progress sections.

.. list-table::
   :header-rows: 1
   :widths: 6 26 6 28 24 10

   * - Id
     - Failing case
     - Sev.
     - Answer
     - Test or run
     - State
   * - T2
     - A waiter that ends without a hit (STEP_LIMIT lowered while it waits, or its ray ends by another exit) holds its miss entry forever, and the in-order entries then stop every later miss.
     - High
     - No RTL change: the wait ends at the context's next commit, at a flush clear, or when a later miss answer replaces it, and every exit of a context passes one of these (a resident drains only by a commit; a woken context's next step hits the kept way and commits; a flush clear marks every live context in the cycle in which it ends every wait). The step limit is compared at each commit as count >= STEP_LIMIT, so a lowered limit ends a waiting ray at the commit that ends its wait (specification, A step; Cache and misses; Forward progress). An assertion in the miss table checks that the entry of every wait is held in each cycle of it.
     - bench limitdrop (after steplimit): STEP_LIMIT lowered from 4096 to 2 while contexts wait on misses; more than 16 L1 requests after the write, a step-limit record, every record within the bound; make bench-limitdrop-bad
     - pass at 704990e: bench limitdrop (4 requests outstanding at the write, 296 requests after it, 297 step-limit records); bench-limitdrop-bad fails as it must; the assertion fails with the owed flags held at 0 (run record "Forward progress on one cache set")
   * - T3
     - A reset while L1 requests are outstanding: a late response to a request from before the reset arrives after the block's first new request and fills the new line with the old line's data, since responses carry no tag.
     - High
     - Interface contract: the L1 resets with the clk domain and sends no response to a request from before the reset (interface, L1 link). The block cannot detect a breach; no sequence on the response is built.
     - bench reset: reset with misses outstanding; the bench's L1 model forgets its outstanding requests when rst_n falls
     - contract stated; the bench honours it; a breach of the contract is not detected (listed)
   * - T6
     - Head-of-line blocking: an entry kept until its waiters commit stops every later miss, so the bound of 103,876 cycles in starve is too low.
     - Med.
     - The bound's step term counts the held entry's fill and its waiters' hits: T = 4 x (W + 13) + 2 x (L + 18), 139,460 cycles in starve. Freeing the entry at its fill and keeping only the way is not built: a miss in a set whose two ways are kept waits for the same fill and hits, so the bound would not shrink, and a waiter record of set and way for each of 64 contexts costs 64 set compares in each bank's stage 6 (specification, Forward progress).
     - every bench run against the corrected bound
     - pass at 704990e: longest ray of the evict and starve run 571 cycles against 139,460
   * - T7
     - With a full context pool, the time from acceptance to the first step is not bounded by 400 cycles.
     - Med.
     - A ray's age leaves out the cycles in which 64 x LANES rays accepted before it are still in the block (its wait for a context, set by the older rays' own bounds); admission behind ready contexts stays in the 400-cycle margin, listed as not derived (specification, Forward progress).
     - scoreboard in every run: age and wait for a context per ray
     - pass: every run within the bound; the longest wait for a context is 0 cycles in every run (no run accepts a ray while 64 older ones are in the block)
   * - T8
     - At LANES = 2 the cross-lane slot rule can starve a ray: no slot passes while another lane's residents use its bank with other lines.
     - Med.
     - Stated: a fill that fails the rule gives its slot back and the ready pointer moves past the context; lanes fill in ring turns by lane number; no tie-break favours a waiting ray. The bound holds at LANES = 1, the block's setting, and is not claimed above (specification, Forward progress, Limits of the argument).
     - none: the block is built and tested at LANES = 1 only
     - stated; not tested at LANES = 2
   * - T13
     - The bound takes STEP_LIMIT steps a ray, though a ray takes at most 21 (root, four level-1, sixteen level-2).
     - Low
     - S = min(STEP_LIMIT, 21) in every term: 237,360 cycles at the reset value and L = 100 with T6's step term (177,006 with the step term before it).
     - bench bound in every run
     - pass: every run within min(STEP_LIMIT, 21)-step bounds (234,420 to 245,760 cycles at the reset value)

Throughput review
-----------------

The throughput changes (specification, Throughput; runs, Throughput attempts 1 to 3)
were reviewed against the RTL and the goal. The attempts stand on their own commits;
the signed-off RTL holds none of them (specification, Throughput), so each state below
gives what holds for the signed-off RTL and, where it differs, for the attempt.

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
     - Concerns attempt 2's RTL only, which holds the admission's row B write one cycle: there the held context is no ready candidate until its row is written (commit 487a3d0). The signed-off RTL holds no row B write: an admission writes rows A and B in its own cycle, and a level-2 step whose stage-10 read meets it loses the read (specification, Pipeline of a lane).
     - attempt 2: row check bench over the twelve runs (make rows at 487a3d0, Verilator and the four-state simulator) with its bad case (row B writes lost); signed-off RTL: none needed, no write is held
     - does not arise in the signed-off RTL; pass at 487a3d0 for attempt 2 (12 of 12 in both simulators, longest wait of a row B write 10 cycles; the bad case stops at the first root read)
   * - T4
     - Within the cell budget the setup unit gives at most about 0.077 rays a cycle, so about 0.43 steps a lane-cycle; the changes listed for the budget cost about 4,600 cells against 3,175 of headroom.
     - High
     - Accepted: the frame lookahead that 0.90 needs does not fit the budget at LANES = 1. The signed-off RTL (113,056 synthesized cells with the forward-progress change) has no headroom left; attempt 2 with that change would take about 118,000 cells, and attempt 3 took 159,343 (specification, Throughput, Budget).
     - bench workload figure; loss bench (make losses); synthesis of each attempt (runs, Throughput attempts 1 to 3)
     - answered by the frame lookahead (Frame lookahead review): 0.9202 steps a lane-cycle at 0.1650 rays a cycle at 16b3362, 143,334 synthesized cells
   * - T5
     - Two frame registers (in use, next) cap the setup unit at 0.163 rays a cycle, at most 0.894 steps a lane-cycle.
     - Med.
     - The specification's plan takes three frame registers (in use, next, being computed).
     - attempt 3: two units, each one frame, give 0.1405 rays a cycle and 0.775 with a 40-cycle frame on the ray schedule
     - built with three frame registers at 16b3362 (specification, Setup queue and frame units); the loss bench's head waits for its frame at 55 of 1,277 step ends of the workload's window
   * - T9
     - A row of the ray-beat queue needs at least 306 bits (id, origin, direction, t range, line), more than a 256-bit macro row.
     - Low
     - The specification gives 306 bits: two 64 x 256 macros side by side, or flip-flops. Attempt 3 keeps 272 bits a row and the run's line with its triangle, since each of its queues holds one run.
     - specification, Throughput, Setup
     - built in flip-flops at 16b3362: ten rows of 306 bits and a tag, since the frozen outline has no place for two more macros
   * - T10
     - Row C's port arbitration is not stated.
     - Low
     - Stated in the specification (Pipeline of a lane) as the signed-off RTL holds it: hit write, then admission id write (held one cycle behind a result), then record read. The copy of t_min and t_max in row C that the plan named is not built: root steps read row B.
     - bench special and steady (hit writes, id writes held behind results, record reads, every record checked against the model)
     - pass: bench 16 of 16 in the function run on 704990e
   * - T11
     - Four-leaf bursts occur; the specification says none does.
     - Low
     - Corrected in the specification: four children survive where the ray's path stays within a node's shell across a midpoint, as a ray in a flat patch's plane does. The step datapath and a leaf queue entry take four leaves.
     - model walk of every run's vectors (python3 scripts/leaf_bursts.py); special run: a ray in the flat patch's plane (dh = 0) whose walk has two level-2 steps that keep all four children
     - pass at 5e75316: special passes in Verilator and in the four-state simulator with two four-leaf steps (leaf_bursts.py: 2 in special, 0 in the other runs); function checks bench 16 of 16, coverage and mutants pass (signoff --only design,bench,coverage,mutants)
   * - T12
     - The Throughput section contradicts Contexts and issue slots and Pipeline of a lane (admission into free contexts, a leaf queue of 8); four queue entries suffice.
     - Low
     - The section gives what the signed-off RTL holds (a leaf queue of three entries, admission only with a root step in a free slot) and marks the rest as not built; attempt 2 took the queue to four entries.
     - loss bench: full-queue squashes 0.11% of the workload's turns and 5.31% of the steady run's at the freeze; 0.07% and 6.75% with four entries (attempt 2); with the frame lookahead 4.80% of the workload's turns with four entries and 2.90% with six
     - answered in the specification; the RTL holds six entries at 16b3362, since four do not suffice at the lookahead's rate

The function runs on the attempts' commits (487a3d0 to c2646f1) drew two survivors in
the attempts' RTL, in squash12's leaf term and in the frame's load of r's element 8;
their answers stand with those commits (runs, Throughput attempt 2). The function run
on 704990e of the signed-off RTL does not draw them (Mutants).

Frame lookahead review
----------------------

The setup queue and frame units (specification, Setup queue and frame units) were
reviewed from the requirements and the changed sections of the specification, before
the layout. The review worked each case on a cycle model of the entry, tag, frame and
head rules.

.. list-table::
   :header-rows: 1
   :widths: 6 26 6 28 24 10

   * - Id
     - Failing case
     - Sev.
     - Answer
     - Test or run
     - State
   * - T14
     - A queue of eight rays hides a frame of 39 cycles at most; with a 45-cycle frame a pair on a new triangle behind a full queue finds 35 cycles of entries ahead of it, and the unit gives about 0.166 rays a cycle on runs of 2 to 8.
     - High
     - The queue holds ten rays: 45 cycles of entries against the frame's 43 and the compare cycle (specification, Setup queue and frame units, Sizes).
     - loss bench, workload: the head's waits for its frame and the setup rate; bench frames, runs of 2 and 1 ray on new triangles
     - pass at 16b3362: head waits at 55 of 1,277 step ends, 0.1650 rays a cycle, workload 0.9202; frames 0.0977 and 0.0476 rays a cycle (one frame every 21 cycles)
   * - T15
     - The interface kept req_ready low while no lane has a free context; the queue takes pairs while it has room.
     - Med.
     - The interface's ready rule follows the queue: req_ready is low in reset and while the queue cannot take the held pair.
     - bench frames, case d: with the hit link held the link stops only once 64 contexts and the queue are full (85 and 84 rays in the block)
     - pass at 16b3362
   * - T16
     - The head rule does not say that the schedule waits for a lane; a fill that wakes more contexts than there are free slots meets a full queue.
     - Med.
     - The schedule stops while every waiting row and the output register hold a ray (specification, Setup queue and frame units, Head); a new ray waits in the setup unit, never in a context.
     - bench frames, cases d and e (hold of 4,000 cycles with the queue and the frame registers full), misses and evict (fills that wake many contexts); RAYS_IN and RAYS_OUT checked at the end of each run
     - pass at 16b3362 in Verilator and in the four-state simulator
   * - T17
     - A reset of the clk domain between the two beats of a ray could pair the ray from before the reset with the triangle beat after it.
     - Med.
     - The ingress resets with the clk domain and expects a ray beat next; the interface's reset table says so.
     - bench reset (resets in mid-traffic) and frames, case f (the first beat after the reset is the newest lost ray, on the triangle whose frame the reset stopped)
     - pass at 16b3362; a reset placed exactly between the two beats is not driven on purpose
   * - T18
     - Even and odd starts keep the two engines' reciprocal issues apart only if the shared unit takes an operand every cycle.
     - Low
     - It does: the reciprocal is pipelined, one operand a cycle, nine cycles to its result; an engine issues 21 cycles after its start, on the other engine's parity.
     - unit bench of the frame units (tests/setup/run_frames.sh): 2,587 frames, starts back to back and after random gaps, bit for bit against the model
     - pass at 16b3362 in Verilator and in the four-state simulator
   * - T19
     - 44 scan chains of 640 do not hold the queue's and the frame units' flip-flops.
     - Med.
     - 60 chains (SCAN_CHAINS = 60) for 37,177 flip-flops, 59 of clk and one of rclk.
     - make check-floorplan (chains and their lengths), make scan-flush on the routed netlist
     - pass on the routed layout of de2e75e: 60 chains, longest 630, every one of the 37,177 flip-flops on a chain, and the scan flush passes (make check-floorplan, make scan-flush)
   * - T20
     - The cell budget of the change is not summed, and no whole sign-off run has shown that the larger block fits the machine.
     - Med.
     - 143,334 synthesized cells (specification, Throughput, Budget); the whole run's peak memory is recorded with its thread count.
     - make count; the whole sign-off run's record
     - pass: make count at 16b3362; the whole run of make signoff at 98df420 (flow with 4 threads, sign-off with -j 8) passed in 8,087 s and peaked at 27.8 GB of 47 GB in use (runs, Whole sign-off runs of the frame lookahead layout)
   * - T21
     - RAYS_IN could count rays after the queue and miss its three-cycle rule; STATUS.idle reads 1 while rays wait in the queue.
     - Low
     - RAYS_IN counts at the ingress's pair transfer, as before. Since change 1.1, idle reads 1 only while every accepted ray has its record, so rays in the queue hold it at 0 (change 1.1, The rule; row C6).
     - bench registers and frames, case f (RAYS_IN and RAYS_OUT after a reset)
     - pass at 16b3362
   * - T22
     - A bad ray on a degenerate triangle has no stated status.
     - Low
     - bad_ray goes first, as the model's status order has it; the interface says so.
     - bench frames, case c (a bad ray in a degenerate run) and special
     - pass at 16b3362

Review of change 1.1
--------------------

Change 1.1 (change 1.1, The rule) was reviewed before its RTL patch, from the
interface, the specification, the change and release 1.0's RTL, on a cycle model of the
ingress, the register unit's entry registers and counters, the egress and the register
port's sampling. Rows R1 to R5 are the cases that came with the request for the change;
C1 to C16 are the review's. C1 and C3 changed the change's next value before the patch
was written.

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
     - Counter lag: RAYS_IN steps some cycles after the link takes a ray and RAYS_OUT some cycles after a record's transfer, with different lags. An idle taken from the counts alone reads 1 when a record leaves in the same cycle as a new ray is taken, and rises late on an empty block.
     - High
     - The next value holds each cycle of a ray's stay with a term of its own, from the ingress's registers to the count, and compares with RAYS_OUT's next value (C1 to C3).
     - bench idle cases a (single rays at every offset against a read) and b (a record's transfer and a new ray beat in the same cycle)
     - pass at efd1716 (patched copy) in Verilator and in the four-state simulator; with the ray-in term left out the special run fails
   * - R2
     - Repair after routing: a hold or setup buffer put in after the changed nets are routed splits a routed net and leaves its old wire on the moved pin.
     - Med.
     - The ECO repairs on estimated wires of the changed nets before their detailed route, and the figures after the change come from the extraction of the final wires.
     - the ECO script's step order; sign-off slack and parasitics on the change's layout
     - pass at d862d5a: the ECO repairs before the changed nets' route; sign-off slack on the final extraction passes 42 of 42
   * - R3
     - The router reroutes neighbours and the clock trunk's wires whatever their wire type, and rerouted long nets can break antenna rules again.
     - Med.
     - Every other net's wiring is held while the changed nets are routed, antennas are repaired on the changed nets, the clock report runs before and after, and nets_rerouted is a goal set from the patch's nets and the repair cells' nets.
     - sign-off frozen (clock_tree) and goals (nets_rerouted), antenna and drc; the clock report before and after
     - held wires pass at d862d5a (272 nets) and in run 23 at 344bc14 (260 nets): only the changed nets' wiring differs from 1.0's DEF; frozen clock_tree passes at d862d5a, and the clock report runs before and after. Run 13's 272 missed the first goal; run 23's 260 lies in the goal derived again from the kept form (259 to 268) of 247 to 251
   * - R4
     - Upsizing moves start cells: in a placement that is 70.6% full, an upsized cell overlaps its neighbour and legalization moves it.
     - Med.
     - Repair on start cells is limited to Vt swaps of the same footprint, and hold repair to new delay cells in free sites.
     - sign-off frozen (placement) and goals (cells_moved = 0)
     - pass at d862d5a and in run 23 at 344bc14: cells_moved is 0 and cells_resized is 0; frozen placement passes at d862d5a
   * - R5
     - make signoff follows the change, so once 1.1 lands it must build 1.0's database, apply the change and judge the change, and two whole sign-off runs in one would take over 4 h and not share the machine's memory.
     - Med.
     - The change is in the RTL, and make signoff judges the block's own layout, built from that RTL, in one whole run. The ECO's make signoff, which built 1.0's database, applied the ECO and judged the ECO's database, runs at cc4de2c.
     - the record run and the release run of 1.1
     - record run at 3f5e512: SIGNOFF PASS dmt_idle, 30 passed, with every own measure passing (run record "Whole sign-off runs of change 1.1"), after the run at f128a3f failed the grid check on the fillers' supply pins. Its release run was not made, because the block is laid out anew from the RTL with the change. The record run of the new layout (runs, Whole sign-off run of the layout with the reset holds), make signoff at d6a94a1: SIGNOFF PASS dmt, 29 passed, with every own measure passing. Its release run (runs, Release 1.1), make signoff RELEASE=1 at d52989d: SIGNOFF PASS dmt, 30 passed, record 28 of 28, with every own measure passing
   * - C1
     - One ray into an empty block, setup taking its pair in cycle p: pair_valid clears at p + 1, but RAYS_IN steps only at p + 2 because the register unit registers event_ray_in at its entry. With the next value as specified, idle reads 1 in cycle p + 2 while the ray waits in the setup queue.
     - High
     - The next value also requires the register unit's entry register of the ray-in event (ray_in_pulse) to be low, which adds one gate input and no flip-flop. The change's lag table gives each cycle of a ray's stay its term (change 1.1, How it is built).
     - bench idle, case a: single rays into an empty block, each sent at an offset swept over 0 to 47 clk cycles from a STATUS read, with every read checked. The case must fail on the next value as specified.
     - pass at efd1716; with the term left out by hand the special run fails at its first busy read
   * - C2
     - A record transfers in cycle r and a new ray beat is accepted in the same cycle. RAYS_OUT catches up in cycle r + 3, the cycle after the new pair is taken, so idle reads 1 in cycle r + 5 and the specification's claim that idle never shows 1 in between is wrong. Beats from r - 1 to r + 2 fail the same way.
     - High
     - The claim holds with C1's term, and the cycle model shows no idle 1 for beats from r - 8 to r + 8 with it.
     - bench idle, case b: one record held back, then hit_ready and a new ray beat in the same cycle, with the beat placed from r - 2 to r + 2 and swept against the read. This is the specification's directed case.
     - pass at efd1716: 48 hand-overs from 12 cycles before to 12 after the read
   * - C3
     - The last record transfers in cycle r. event_ray_out is set at r + 1, the entry register at r + 2 and RAYS_OUT at r + 3, so idle rises in r + 4 and not in r + 3 as the specification says. That is four cycles under the convention by which the interface gives counters three.
     - Med.
     - RAYS_IN is compared with RAYS_OUT's next value (RAYS_OUT plus ray_out_pulse), so idle rises in r + 3. The incrementer is part of the patch's cone (change 1.1, How it is built).
     - bench idle, case c: a last record with reads whose sample windows are swept from r + 2 to r + 6, checked with exact windows.
     - pass at efd1716; comparing RAYS_OUT's register by hand fails the single-ray sweep
   * - C4
     - The bench cannot see in which clk cycle a read samples STATUS. A window that is too wide hides C1's one-cycle pulse, and one that is too narrow fails a correct block.
     - Med.
     - The sample is status_idle in the cycle after the second or third clk edge following the rclk edge at which reg_req is first high, because the request crosses a two-flop synchroniser. The change's Verification section gives this window.
     - bench idle, every case: each read is checked against that window. Case a on the next value as specified is the bad case that must fail.
     - pass at efd1716: each read judged on the two access cycles
   * - C5
     - A ray moves from setup to a lane, from a lane to the egress, or from setup's record port to the egress in the cycle of a pair entry or of a hit transfer.
     - High
     - Holds. RAYS_IN counts from the queue push and RAYS_OUT only on the hit link, so no move between units changes the next value. A lane's idle register rises two cycles after the egress takes the record, before the counters can meet, so the lane term never prolongs idle 0.
     - workload, frames and special runs with STATUS polled throughout and every read checked against the bench's own count
     - pass at efd1716: STATUS polled in all twelve runs
   * - C6
     - hit_ready is held low with records in the egress and the lanes' record ports, and with rays in the setup queue while req_ready is low.
     - High
     - Holds. RAYS_OUT stops and RAYS_IN or pair_valid cover every waiting ray, so idle stays 0 until the last record transfers.
     - registers run with records held back, and frames cases d and e (4,000-cycle hold with the queue full), STATUS read during and after the hold
     - pass at efd1716 (special run, setup queue with hit_ready low)
   * - C7
     - A flush with rays in the setup queue, in every lane state, with formed records, and in the egress.
     - High
     - Holds. No ray is dropped, restarted contexts stay busy and setup and the egress are untouched, so idle stays 0 while flush_busy is 1. A flush on an empty block leaves idle at 1.
     - flush run and frames case g: check idle in every STATUS poll until flush_busy falls, plus a flush on an empty block
     - pass at 2cce595: the flush run polled, and a flush on an empty block reads idle 1 (a hand-made fault that holds idle low from a flush fails it)
   * - C8
     - rst_n falls in mid-traffic. hit_valid is a registered output, so a record can still transfer at the first clk edge after the fall, and every other ray in the block is lost.
     - Med.
     - Idle is 1 after the reset with both counters at 0, because the ingress, lanes, counters and status_idle all reset. The change's reset row says that one record may still transfer at the first edge, and the bench must count that record and clear its other rays at that edge.
     - bench reset: three rays in the block and a record transferring at the first edge in reset, which the scoreboard checks and counts, with a STATUS read raised 0 to 31 clk cycles before rst_n falls, or at falling edge 1 to 8 of rclk after it with and without rays sent at the release; a reset placed between a ray beat and its triangle beat (the triangle beat after it sets ERROR.protocol and idle stays 1); a read raised with clk stopped as rst_n rises, taken in the first cycle out of reset. The judge skips no read near a reset. RAYS_IN and RAYS_OUT after a reset are read in the frames run's case f.
     - pass at 373effc in Verilator and the four-state simulator: the case's 50 reads are judged, 26 busy and 24 idle, and 49 records transfer at the first edge in reset. Faults made by hand that pass the bench patch of 2cce595 fail it: status_idle resetting to 0 (the read with clk stopped), the request level left out of the rclk reset (a read after the release with rays sent), hit_data cleared asynchronously (record mismatch at the first edge in reset), hit_valid reset asynchronously (no record at that edge), expect_triangle kept through reset (ERROR.protocol not set)
   * - C9
     - The reset of the rclk domain alone. The rclk domain enters reset only with rst_n, which also resets the clk domain, and stays in reset alone only while rclk is stopped as rst_n rises.
     - Low
     - Holds. The first read after the release samples status_idle anew. The change's row now says that the rclk domain stays in reset alone only while rclk is stopped as rst_n rises.
     - bench reset: release with rclk stopped and rays sent meanwhile, with the first read checked against the bench's count
     - pass at 2cce595: the reset run's reads after an rclk-stopped reset are judged busy and then idle (a fault that resets the entry registers with the rclk domain fails it)
   * - C10
     - RAYS_IN or RAYS_OUT passes 2^16 or 2^32 with rays in the block.
     - Low
     - Holds. Both counters count exactly modulo 2^32 and the high half steps at the edge of the low half's carry, so the compare is exact. At most about 90 rays fit in the block.
     - special run, bad-ray rounds past 2^16 + 4 with STATUS polled. 2^32 rests on this argument, since no run reaches it.
     - pass at efd1716 for 2^16 (special run); 2^32 rests on the argument
   * - C11
     - A ray beat that transfers while a triangle beat is expected also fits the rule's wording for an accepted ray, but it is dropped and gets no record.
     - Low
     - The RTL holds, since a stray beat changes no ingress state. The change defines acceptance as a ray beat taken while a ray beat is expected.
     - protocol run with STATUS polled, counting only type-1 beats taken while a ray beat is expected. A ray beat held without its triangle beat must read 0 for its whole hold.
     - pass at efd1716 (protocol run polled; a ray beat held 200 cycles reads 0)
   * - C12
     - An accepted ray that ends without a record outside reset, or a record sent twice, keeps RAYS_IN and RAYS_OUT apart for good. Idle then stays 0 and a driver waiting for it hangs.
     - Med.
     - Holds in the RTL. Every pair taken is pushed, setup gives each ray one admission or one direct record, a flush restarts without dropping and the egress skid loses nothing.
     - every run ends with STATUS idle 1 and with RAYS_IN and RAYS_OUT equal to the bench's count
     - pass at efd1716: each run ends with idle reads judged 1 after its last record
   * - C13
     - Idle reads 1 while an L1 request is outstanding, so a driver that stops clk at idle loses the response.
     - Med.
     - Holds. An entry stays pending only while a context waits on it, and a flush waits for every fill.
     - every run: at each read that returns idle 1, the L1 model has had no request outstanding through the read's window
     - pass at 2cce595: every read giving idle 1 is checked against the L1 model (209 in Verilator)
   * - C14
     - The next value adds a 32-bit compare and a wire from expect_triangle and pair_valid at the west edge to status_idle in the south. The ECO's long wire loads pair_valid (on req_ready, with 380 ps of external delay) and expect_triangle (enables of about 690 field flip-flops).
     - Med.
     - The compare is about seven levels from flip-flops, against placed slack of 117.6 ps in the ingress and 172.8 ps in the register unit. Place the compare by the counters, and tap each ingress flip-flop through a new buffer beside it so that its present nets see one more input.
     - ECO timing at SS and FF: slack at status_idle and on req_ready and the ingress field enables, before and after the ECO
     - pass at d862d5a: status_idle's D pin +46.9 ps at SS, far leaves buffered beside their registers, sign-off slack 42 of 42. In run 23 (344bc14) the ingress's terms meet in one gate beside the ingress and enter the cone at its last two gates; placed setup needs no repair and the flow's worst setup reads +3.1 ps at SS
   * - C15
     - The specification keeps 1.0's RTL and testbench. Sign-off, however, compares the netlist with the RTL for equivalence, and the register unit test expects idle from the lanes alone.
     - Med.
     - The change is in the RTL, which is the reference of sign-off (equivalence, bench, gate-level simulation, mutants). The ECO's sign-off (eco/idle/dmt_idle.toml) took the patched copy as its reference. The register unit's own bench drives the new inputs.
     - sign-off equiv and gatesim of the ECO's netlist against the patched RTL, and the register unit's own bench (make regs-bench): idle 0 with RAYS_IN ahead of RAYS_OUT and 1 once RAYS_OUT catches up, 0 with ray_held, 0 with the ray-in entry register alone holding it, and one ray's events read in every cycle from one before it to ten after its start against a cycle model of the next value
     - pass at c124c04 in Verilator and the four-state simulator; equiv passes against the patched netlist at d862d5a. On the unit with change 1.1 taken out (tests/cases/idle/before_change.patch) the bench fails 1 idle check (make idle-regs-bench-bad). Faults made by hand fail it: the ray_held, ray-in and counter terms each left out, and RAYS_OUT's register compared in place of its next value (the read nine cycles after a ray's start)
   * - C16
     - The interface still describes idle as no ray in a lane with rays still waiting in the setup queue. RAYS_IN is said to count accepted rays, yet it counts pairs entering setup, at least five cycles after the ray beat.
     - Low
     - The interface's STATUS row reads "bit 1 idle, 1 only while every accepted ray has its record", and RAYS_IN's row says that it counts pairs taken by setup (DMT interface, Register port). The change says that a driver must read idle rather than RAYS_IN minus RAYS_OUT.
     - registers run: RAYS_IN read while a ray beat is held without its triangle beat reads the old count and idle reads 0
     - pass at efd1716 (RAYS_IN read with a ray beat held)

Faults found after change 1.1
-----------------------------

These faults were found after the record run of change 1.1 by cases worked through
the RTL, not in a review. F1 to F3 are mended at 384017f and F4 at b3ad193.

.. list-table::
   :header-rows: 1
   :widths: 6 26 6 28 24 10

   * - Id
     - Failing case
     - Sev.
     - Answer
     - Test or run
     - State
   * - F1
     - clk is held stopped while rst_n pulses, so the rclk domain leaves reset and the clk domain stays in it. In about half the power-up states reg_ack rose with random read data while the clk domain was in reset, because the done level and the synchronisers kept their power-up values.
     - High
     - The request level, the done level and reg_ack each pass an AND gate with the inverse of their own domain's synchronised reset, so they read low from the fall of rst_n without a clock edge (DMT interface, Reset; DMT specification, Reset, test and clock gating).
     - make reset-bench (tb/dmt_reset_tb.sv), case A at LANES 1 and 3: clk stopped, an ID read raised once the rclk domain has left reset and clk started 100 rclk cycles later. Every case runs from 8 power-up states, in Verilator with random start values and in the four-state simulator in two-state mode. make reset-bench-bad runs the cases on the RTL without the holds. Sign-off crossings with the reset entry for the synchronisers' outputs.
     - pass at 384017f: 48 of 48 runs pass in both simulators. At the commit that adds case Bwrite (F2), 56 of 56 pass in both. Without the holds every case fails in at least one state (49 of 56 runs fail in Verilator, 51 of 56 in the four-state simulator), each failure one of the case's own checks. Crossings 7 of 7 on the placed design of the new layout. The record run of the new layout (runs, Whole sign-off run of the layout with the reset holds), make signoff at d6a94a1: SIGNOFF PASS dmt, 29 passed, crossings 7 of 7, with every own measure passing
   * - F2
     - rclk is held stopped while rst_n pulses, and the clk domain leaves reset and serves rays. In some power-up states ERROR read 0x4 (unmapped) with no access made, or reg_ack rose with no request open once rclk ran, because the request level kept its power-up value. With held_write high it is a write, such as a flush, a random STEP_LIMIT or an ERROR clear: with the rclk side's flops set at power-up to a held write of STEP_LIMIT, the RTL without the holds wrote it in every run.
     - High
     - As F1.
     - make reset-bench, case B: rclk stopped, 20 rays sent after the reset, each with its record, then rclk started. No reg_ack without a request, ERROR 0, STEP_LIMIT at its reset value, RAYS_IN and RAYS_OUT 20. Case Bwrite: the same, with the rclk side's request level, held write bit, held address and held data set at power-up to a write of STEP_LIMIT with a drawn value above its reset value. The flush and ERROR-clear writes take the same path with another address and are not run apart.
     - pass at 384017f, in the runs of F1. Case Bwrite passes 8 of 8 runs in both simulators at the commit that adds it; without the holds its STEP_LIMIT read gives the held value in 8 of 8 runs in each
   * - F3
     - A short rst_n pulse falls between two rclk edges just after the requester has seen reg_ack, and the 4-phase requester holds reg_req one more cycle. reg_ack stayed high at the next edge, and the clk domain left reset before any rclk edge cleared the request level. It served the old request again and raised reg_ack with no request open, and the handshake was out of step from then on. The same happened at rclk 10 ns with a pulse of four clk cycles.
     - High
     - As F1.
     - make reset-bench, cases C (a pulse of 0.3 to 1.0 ns, 0.1 to 0.3 ns after the edge that took a STATUS read, with reg_req held to the next edge), C10 (rclk at 10 ns, a pulse of four clk cycles) and Cheld (an ID read held across two pulses, one during the access and one after reg_ack rises)
     - pass at 384017f, in the runs of F1
   * - F4
     - A ray with t_min = +0 and t_max = -0 (0x80000000) or a negative subnormal t_max (0x80000001) is legal and gives an empty interval at 0, but the lane's assertion on the t_best write required a clear sign bit and fired at the root step. The record was right with assertions off, but an assertion failure stops a simulation.
     - Low
     - The assertion allows a set sign bit with a zero exponent field. t_best keeps bits 30:0, so such a t_max is stored as zero or a positive subnormal and reads as zero.
     - bench special, with three more rays: t_max -0 and 0x80000001 aimed at the flat patch (done, no hit, one step), and a ray from the surface with t_max -0 that hits at t = +0
     - pass at b3ad193: with the old assertion the special run fails in Verilator and in the four-state simulator, and the mended one passes it. All twelve runs pass in Verilator. The record run of the new layout at d6a94a1: SIGNOFF PASS dmt, 29 passed, bench 16 of 16 and mutants 28 of 30 and 19 of 20

Mutants
-------

The whole sign-off run's mutant draw (runs, Whole sign-off run on the routed layout)
left three survivors. Each has its answer:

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
   * - rtl/dmt_miss.sv:383, the context compare of the wait of context 36 stuck at 1 (draw of the function run on 3d9ae80)
     - A wait of context 36 starts with every miss answer; while context 36 holds no ray, the latest answered entry keeps its way, so a later miss of that set takes the other way.
     - caught at 704990e: the evict run ends with lines A B A C of one set from one context, and C must take B's way (hint 1); under the mutant C's hint is 0, in Verilator and in the four-state simulator


The function run on 156d25d, with the frame lookahead (``signoff run signoff/dmt.toml
--only lock,design,bench,coverage,mutants -j 4``), passes the mutant check and leaves six
survivors of its draw:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Mutant
     - Effect at the ports
     - Answer
   * - 6: rtl/dmt_setup_reciprocal.sv:90, a carry bit of the last stage inverted in the frame units' reciprocal
     - 1/det one unit in the last place off for a few divisors in a million (the reciprocal's own bench, tests/setup/tb_reciprocal.sv, finds it), so ru, rv and rh of such a triangle change.
     - caught at 8d6df7a: the frames run's six triangles whose det's reciprocal rounds up fail with the mutant applied by hand (ray 96's record)
   * - 11: rtl/dmt_fp_add.sv:36, the NaN test of the second operand inverted in the setup unit's adder 3
     - None for a legal input (answer above).
     - survivor, as before
   * - 12: rtl/dmt_setup.sv:557, bit 4 of r_h stuck at 1
     - r_h feeds only the 14-bit a_h, which keeps the top 13 bits of the significand; the bit reaches a_h only where r_h is negative and every bit below the cut is zero, and then moves a_h by one unit, which the conservative culling absorbs.
     - survivor: answered by reading the RTL and the arithmetic, not by a run
   * - 90: rtl/dmt_lane_contexts.sv:268, context 48's compare inverted in the free-context mask
     - With the waiting rows two admissions can come in consecutive cycles; the second then claims context 48 again and a ray is lost.
     - caught at 72ff381: the frames run's case h (contexts 0 to 47 asleep, two admissions in consecutive cycles from 48) fails with the mutant applied by hand (ray 772 gets no record)
   * - 91: rtl/dmt_lane.sv:808, squash12's leaf term stuck at 1
     - None: only a root step at level 0 is squashed before stage 12; the lane assertion of c9df300 holds in every run.
     - survivor, answered in runs, Throughput attempt 2
   * - 93: rtl/dmt_setup_frame.sv:317, engine 1's rows finite test stuck at 0
     - A frame whose only non-finite row is one of ru.x to rh.y would not be degenerate.
     - caught at 8d6df7a: the frames run's four triangles whose only non-finite row is ru.y fail with the mutant applied by hand (ray 107's record)

The same function run on 3da98b9, whose RTL and bench are those of 72ff381, draws the
same mutants and catches 6, 90 and 93: 28 of 30 caught over all modules (one more
proved equivalent) and 19 of 20 in control logic, with survivors 11, 12 and 91 and
their answers above.

The function run on 704990e (``signoff run signoff/dmt.toml --only
lock,design,bench,coverage,mutants -j 4``) draws the same mutants: 29 of 30 caught and
19 of 20 in control logic, with the two survivors above.

The whole runs of ``make signoff`` at 7a52248 and at 98df420 (runs, Whole sign-off runs
of the frame lookahead layout) draw the mutants of 3da98b9 again: 28 of 30 caught and
19 of 20 in control logic, with survivors 11, 12 and 91 and their answers above.

The function run of change 1.1 on its patched copy (``signoff run signoff/dmt_idle.toml
--only lock,design,bench,coverage,mutants -j 4``, patches of 43afb52 and bench patch of
d44af90) drew the same mutants and left survivor 93 as well: the patched bench's
STATUS poller moves the register port's timing in the registers run, so the frames
case's four ru.y triangles all took frame engine 0. The bench patch of efd1716 sends one
ray of each of the case's 21 triangles alone into an empty block at an even and then at
an odd offset, so that each triangle reaches both engines; with mutant 93 applied by
hand the frames run fails on ray 107's record in Verilator and in the four-state
simulator. The same function run with that bench patch passes the mutant check, 28 of
30 caught over all modules and 19 of 20 in control logic, with survivors 11, 12 and 91
and their answers above, and so does the run with the bench patch of 2cce595. The
draw holds no mutant in the change's own next value; the bench's idle
check was seen to fail on two hand-made faults of it, the ray-in entry register's term
left out and RAYS_OUT's register compared in place of its next value, and it fails 12
of 12 runs on the RTL with change 1.1 taken out by tests/cases/idle/before_change.patch
(make idle-bench-bad).
