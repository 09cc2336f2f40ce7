Forward progress on one cache set
=================================

Design review R3: three lines of one two-way set can evict each other, so that a
context woken by a fill finds its line gone when it issues again, possibly forever.
This record gives the bench's starve run on the design before and after the change
of the cache path, and the forward-progress bound on every ray of every run.

Runs
----

All runs are the top-level bench in Verilator (tests/run_bench.sh verilator), clk at
0.952 ns, from the repository root.

=============== ================ ===========================================================
Run             Commit           Command
=============== ================ ===========================================================
before          RTL of 686bc9f,  ``+test=starve``
                bench of b13c650
before, way     RTL of 686bc9f,  ``+test=starve``
check           bench of a0daa84
after           a0daa84 and the  ``tests/run_bench.sh verilator "+test=starve"``; the twelve
                bound of its     runs of the sign-off list (``tests/run_bench.sh verilator``),
                successor        the evict run going on with the starve case
                                 (``+test=evict +seed=6 +then=starve``)
review          704990e          the twelve runs of the sign-off list in Verilator and in
                                 the four-state simulator, the steplimit run going on
                                 with the limitdrop case
                                 (``+test=steplimit +seed=3 +then=limitdrop``); make
                                 bench-progress-bad and bench-limitdrop-bad; make count
=============== ================ ===========================================================

The starve case
---------------

* STEP_LIMIT = 16, above every ray's steps in the model (5 to 10); the L1 answers each
  request after 100 cycles; hit_ready always high.
* Pressure: six groups of 56 rays with a hit, each group on its own triangle and line,
  three lines in each of two other sets, sent so that each group's line is cold again;
  a group's rays miss together, sleep on one entry and wake together. Each pressure ray
  is sent again as soon as its record is back.
* After every pressure ray has gone once and 336 more have gone again, two rays on each
  of three lines 16 KB apart in bank 1, set 0x15 (A = 0x0C7055, B = 0x0C7155,
  C = 0x0C7255; ids 336 to 341 in the order A B C A B C). The pressure goes on until
  their records are back.
* Checks: every record against the model, the forward-progress bound on every ray,
  STEPS not below the model's, and (from a0daa84) no two outstanding requests of one set
  with the same way hint.

Before
------

The run passes: no ray starves. The trace lines of the contested set (L1 requests with
their way hint and first requesting context, and fills in response order):

.. code-block:: text

   TRACE cycle 7714 request line 0000c7055 way 0 context 1
   TRACE cycle 7774 request line 0000c7155 way 0 context 0
   TRACE cycle 7815 fill line 0000c7055
   TRACE cycle 7834 request line 0000c7255 way 1 context 2
   TRACE cycle 7875 fill line 0000c7155
   TRACE cycle 7935 fill line 0000c7255
   TRACE cycle 7946 request line 0000c7055 way 1 context 3
   TRACE cycle 8047 fill line 0000c7055
   TRACE cycle 8053 request line 0000c7255 way 1 context 0
   TRACE cycle 8154 fill line 0000c7255

==== ====== ========== ========= ========== ============
Ray  Line   Accepted   Record    Cycles     L1 requests
                                            for its line
==== ====== ========== ========= ========== ============
336  A      7,582      7,889     307        2
337  B      7,679      7,989     310        1
338  C      7,739      8,037     298        2
339  A      7,799      8,125     326        2
340  B      7,859      8,083     224        1
341  C      7,919      8,215     296        2
==== ====== ========== ========= ========== ============

Lines A and C are fetched twice: the fill of C at cycle 7935 replaces A while ray 339
still walks on it, and the fill of A at 8047 replaces C. The request for B at 7774
names way 0, the way that A's outstanding request names too; B's fill then writes way
1, since the fill took the invalid way at the time of the fill. Longest ray of the run
448 cycles (ray 112, a pressure ray), 342 records, 18 L1 requests, 8,659 cycles.

With the bench of a0daa84, whose L1 model refuses a request that names the way of an
outstanding request of its set, the design before fails at the request for B:

.. code-block:: text

   BENCH FAIL L1 request at cycle 7774 for line 0000c7155 names way 0, which outstanding line 0000c7055 of its set holds

Why the run shows no starvation
-------------------------------

The pressure does not hold a woken context back for long. New rays enter a lane only
into a free issue slot, and ready contexts go before them, so the ready contexts are
only those that were already in the lane and missed. The pressure kept 21 rays in the
block when the contested rays came (the run's own count). A group of rays that wakes
together holds only the rays admitted within the 100-cycle latency, so a woken context
waits a short time for a slot, not the two fill intervals of its set that a repeated
eviction needs (an estimate from these counts; the bench does not see the wait). The run
shows the eviction of a filled line (A at 7935) but not a livelock; the design before
has no argument that bounds it either, since nothing keeps a filled line for the
contexts that waited on it.

Change
------

Commit a0daa84 (dmt_miss, dmt_bank, dmt_xbar; the lane names its committing context;
the top wires it):

* A new miss entry reserves the way that its fill writes: the bank's victim of the set,
  or the other way where a held entry keeps the victim. The request's way hint is that
  way, and the bank's fill writes it.
* Each context that a miss answer makes wait on an entry is recorded (64 waits a lane,
  a flag and the entry). The entry stays held, with its way kept, from its request until
  its fill has landed and every such context has committed a hit; the take pointer does
  not pass a held entry.
* A miss in a set whose two ways are both kept, or with no free entry, is bounced: the
  lane sees a miss whose generation is never pending, so the context leaves its slot
  and is ready. A full table then never holds the slots that the waiting contexts need.
* The flush clear ends every wait.

Weighed against the RTL: the waits cost 64 x 5 flip-flops and a 64-way OR for each of
the 16 entries (registered, one cycle behind, while the entry is still pending or
recent), the kept-way compare adds 16 set compares for each bank in stage 6 beside the
existing line compares, and the bank loses its fill-time way choice. A held entry stops
new entries until its waiters commit, which lowers the L1 parallelism while contexts
wait for slots. The bench figures do not move (before: runs of 686bc9f's RTL; after:
a0daa84): workload 0.3389 steps a lane-cycle and 25,306 cycles, steady 0.8342, sametri
0.8112, misses 23,802 cycles with 16 requests outstanding at most. The reference model has no cache, so it does not change; the interface gives
the new meaning of the way hint.

After
-----

.. code-block:: text

   TRACE cycle 7714 request line 0000c7055 way 0 context 1
   TRACE cycle 7774 request line 0000c7155 way 1 context 0
   TRACE cycle 7815 fill line 0000c7055
   TRACE cycle 7834 request line 0000c7255 way 0 context 2
   TRACE cycle 7875 fill line 0000c7155
   TRACE cycle 7935 fill line 0000c7255
   TRACE cycle 7946 request line 0000c7055 way 1 context 3
   TRACE cycle 8047 fill line 0000c7055
   TRACE cycle 8058 request line 0000c7155 way 0 context 1
   TRACE cycle 8159 fill line 0000c7155

==== ====== ========== ========= ========== ============
Ray  Line   Accepted   Record    Cycles     L1 requests
                                            for its line
==== ====== ========== ========= ========== ============
336  A      7,582      7,889     307        2
337  B      7,679      7,989     310        2
338  C      7,739      8,037     298        1
339  A      7,799      8,125     326        2
340  B      7,859      8,194     335        2
341  C      7,919      8,104     185        1
==== ====== ========== ========= ========== ============

B's request names way 1, the way that A's request does not hold. C's request at 7834
takes way 0, since A's waiting context (ray 336) has committed its hit by then; ray 339,
which did not wait on A's entry, fetches A again after C's fill. Lines are still fetched
more than once, as the rule allows; each fill gives every context that waited on it one
committed step. Longest ray 448 cycles (ray 112), bound 103,876 cycles, 342 records, 18
L1 requests, 8,642 cycles.

Bound in every run
------------------

Longest time from acceptance to record against the bound (DMT specification, Forward
progress: min(STEP_LIMIT, 21) steps a ray, the held-entry term in each step, the wait
for a context left out), twelve runs of the sign-off list at commit 704990e
(``tests/run_bench.sh verilator``):

=============================== ============= ============== =================
Run                             Longest ray   Bound          Cycles of the run
=============================== ============= ============== =================
workload                        324           234,840        25,306
single                          240           234,420        621
steady                          353           234,840        101,020
misses, seed 1                  955           241,560        23,802
flush, seed 2                   291           235,680        3,642
steplimit, seed 3, then         348           6,240, then    30,016
limitdrop                                     245,760
special                         219           234,840        330,709
protocol, seed 4                166           234,840        3,856
reset, seed 5                   334           241,560        19,560
registers                       125           234,840        5,718
sametri                         272           234,840        2,768
evict, seed 6, then starve      571           139,460        46,486
=============================== ============= ============== =================

The longest wait for a context is 0 cycles in every run: no run has 64 older rays in
the block when it accepts a ray, since setup stalls while no context is free. The
twelve runs pass in the four-state simulator too (tests/run_bench.sh, same commit).

``make bench-progress-bad`` runs the starve case with the bound replaced by 250 cycles
and passes only when the run fails on a ray past it (ray 0, 251 cycles).

Review of the change
--------------------

Each finding of the design review's section "Review of the forward-progress change"
and what answers it:

======= ================================================================================
Id      Change and run
======= ================================================================================
T2      No RTL change: every exit of a context passes a commit or the flush clear, which
        end its wait (specification, Forward progress). New case limitdrop after the
        steplimit run (``+test=steplimit +seed=3 +then=limitdrop``, the misses vector
        set): L1 latency 300; once 4 requests are outstanding STEP_LIMIT is written from
        4096 to 2, at cycle 6,649 with 4 requests outstanding before and after the
        write; then 296 L1 requests, 297 records with status step_limit, every record
        within 245,760 cycles (longest 348). ``make bench-limitdrop-bad`` writes 4096
        instead and passes only when the case fails ("no record with status
        step_limit").
T6      Bound corrected, not built: T = 4 x (W + 13) + 2 x (L + 18); 139,460 cycles in
        starve (103,876 before). Freeing the entry at the fill would not shorten the
        bound, since a set whose two ways are kept waits for the same fill and hits.
T7      A ray's age leaves out the cycles in which 64 x LANES older rays are in the
        block; every run reports its longest such wait (0 cycles in all).
T8      Stated in the specification: the bound holds at LANES = 1 and is not claimed
        above; the slot rule's tie-break is the ready pointer moving past a context
        whose fill fails the rule. Not tested at LANES = 2.
T13     S = min(STEP_LIMIT, 21): 237,360 cycles at the reset value and L = 100 (6.5 x
        10^9 before); 6,240 cycles in steplimit (4,818 before, which took 3 steps with
        the old step term).
======= ================================================================================

Waits and size
--------------

The synthesis of the whole block (``make count``, THREADS = 4, synthesis 0.19.0) on
the RTL of 2386bfa, which is that of a0daa84, gave 120,294 cells with no inferred
clock gate (SEQ-011: "none can be placed, or they would cost more than they save")
and an estimate 287 ps short of the clock (FLOW-042, the clock out of reach), against
109,825 cells, 781 inferred gates and 53 ps short on the RTL of 686bc9f, that of the
main line. Its second path ran from the flush state through an OR of 55 loads to
req_ready, 283 ps short. The codes are those of the synthesis log's notes, whose tool
and version are given in Implementation tools, Tool versions. Trials on copies of the
RTL, one change each (cells, inferred clock gates, estimate):

================================================== ========= ======= ==========
RTL                                                Cells     Gates   Estimate
================================================== ========= ======= ==========
686bc9f (main line)                                109,825   781     -53 ps
2386bfa (waits as in a0daa84)                      120,294   0       -287 ps
2386bfa, waits removed (owed flags held at 0)      111,379   781     -83 ps
2386bfa, no kept way in the set test               118,762   0       -315 ps
2386bfa, owed flags not in the credit              119,497   0       -301 ps
2386bfa, waits cleared from a register of the      120,045   0       -335 ps
flush clear
the same, and starts from a register of the answer 119,713   0       -309 ps
the same, and ends from a register of the commit   112,650   845     -301 ps
(commit 7be3343)
7be3343, no kept way in the set test               119,980   0       -287 ps
2386bfa, owed flags as one OR an entry             112,739   845     -98 ps
7be3343, owed flags as one OR an entry             113,056   845     -72 ps
(commit 3d9ae80)
================================================== ========= ======= ==========

The cause is the owed flags' description: ``owed_next[waiting_entry[w]] |= waiting[w]``
over the 64 waits built a chain of 64 steps. Written as one OR over the waits for each
entry (commit 3d9ae80), the estimate is back in reach (FLOW-044, 7.6% short, latest
path from setup to req_ready, as on the main line). Commit 7be3343 takes the waits'
starts, ends and flush clear from registers, so that their 320 enables and 80 resets
load neither the late stage-6 answer nor flush_clear; beside the OR it gains 26 ps of
estimate for 317 cells. An assertion checks that the entry of every wait is held in
each cycle of it; with the owed flags held at 0 it fails in both simulators in the
evict and starve run.

Size at 3d9ae80: 113,056 cells and 26,502 flip-flops, 3,231 cells (2.9%) and 390
flip-flops over the main line; by unit, the miss table 4,230 cells (2,186 on the main
line), the lane 42,067 (41,581), the top's glue 5,531 (5,118). No layout of 3d9ae80
has been run.

Function sign-off run
---------------------

``signoff run signoff/dmt.toml --only lock,design,bench,coverage,mutants -j 4 --out
build/signoff/fn_r3`` (signoff 1.6d):

============ ======================================================================
Run on       Result
============ ======================================================================
3d9ae80      lock 2 of 2, design 14 of 14, bench 16 of 16, coverage 3 of 3 and
             mutants 2 of 2 items passed; survivors 11 (dmt_fp_add.sv:36), 90
             (dmt_lane_contexts.sv:230) and 98 (dmt_miss.sv:383, the wait of context
             36 started by every miss answer)
704990e      lock 2 of 2, design 14 of 14, bench 16 of 16, coverage 3 of 3: lines
             98.05% (1,809 of 1,845), branches
             96.08% (710 of 739); mutants 29 of 30 caught (96.7%, one more proved
             equivalent) and 19 of 20 in control logic (95%); survivors 11 and 90;
             verdict SIGNOFF PARTIAL, as for every run with --only
============ ======================================================================

Survivor 98 is answered by the last part of the evict run (lines A B A C of set 0x01
from one context after a flush: way hints 0 1 1); with the mutant applied by hand C's
hint is 0 and the run fails in both simulators. Survivors 11 and 90 are answered in
the design review's Mutants section.

Weaknesses
----------

* No run has shown a ray starving on the design before: the bench does not reach the
  slot wait that a livelock needs (above). The change rests on the argument in the
  specification, and the run shows its port-visible part (distinct way hints) and the
  bound.
* Even at min(STEP_LIMIT, 21) steps the bound at the reset value (about 235,000
  cycles) is some 250 times the longest ray seen; only the steplimit and starve runs
  check a tight bound.
* The bound allows one bounce and one squashed turn in each step; neither allowance is
  derived, and admission behind ready contexts is inside the 400-cycle margin (DMT
  specification, Forward progress, Limits of the argument).
* The rule that leaves out a ray's wait for a context is not exercised: no run accepts
  a ray while 64 older ones are in the block.
* In the RTL no exit of a waiting context passes without a commit or the flush clear,
  so the limitdrop case shows a lowered limit ending waiting rays, not a wait that
  outlives its context; the bench sees waits only through the records, the bound and
  the L1 requests, and the assertion in the miss table checks only that a waited
  entry stays held.
* That a way stays kept until the waiting context commits is not seen at the ports; the
  bench checks it only through the records and the bound.
* Synthesis only: the waits' cost in layout (placement, timing of the stage-6 path and
  req_ready) is not measured.
