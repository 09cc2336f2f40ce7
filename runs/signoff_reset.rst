Whole sign-off run of the layout with the reset holds
=====================================================

The RTL now holds change 1.1 (8512d5c), the register port's reset holds (384017f) and
the lane's t_best assertion that allows a negative zero t_max (b3ad193), so the block
was laid out anew from it with the flow. The layout runs below are ``make gds
THREADS=4`` in the working folder, each from the stage that its change reached. The
record run is ``make signoff THREADS=4 SIGNOFF_JOBS=8`` in a clean clone of main at
d6a94a1 beside the locked limits, with build/ a link to an empty folder under
/var/cache.

Layout runs
-----------

======= ======================================== ========= ========= =====================
Run     Change                                   Setup SS  Hold FF   Result
======= ======================================== ========= ========= =====================
L1      the new RTL, flow of 1.0                 +0.7 ps   +10.0 ps  7 wiring faults
L2      rings routed again in the ECO stage      +0.8 ps   +10.0 ps  clean; sign-off slew
        (a7f1e65)                                                    374.4 ps at 2 SE pins
L3      far SE pins moved to the nearest leaf    +10.5 ps  +10.1 ps  1,788.8 ps of SE slew
        in the clock tree stage
L4      new leaves for far SE pins in the clock  +1.9 ps   +10.1 ps  insertion 380.4 ps
        tree stage
L5      far SE pins buffered at their pins in    +1.1 ps   +10.0 ps  clock skew 65.8 ps;
        the ECO stage                                                319.9 ps at SE
L6      buffers midway; clock slew buffer        +0.8 ps   +10.0 ps  clean (d6a94a1)
        before the skew rounds
======= ======================================== ========= ========= =====================

Slack is the flow's own, on its extraction. L1 synthesized 142,773 cells and placed
169,134, with +24.3 ps of setup at placement on ideal clocks.

L1 ended with seven wiring faults, each a ring of M2 or M3 on a scan enable leaf net
(scan_en_tree_0_1783_out and six more) where the wire meets an SE pin twice, so the
pin's own metal closes the ring. The router's finishing pass opens rings of wire but
keeps these::

    [WARNING DRT-9981] 5 net(s) keep rings of wire, closed by wire, a pin or metal that
    touches (scan_en_tree_0_1783_out has 3.0 um in rings, one on M2 at 82.305 61.245).

In a session on L1's ECO database, the seven nets lost their wires and were routed
again, and the router's wiring check then found no fault. The ECO stage now does that
for every net that keeps a ring (L2; a7f1e65).

On L2's placed design, ``signoff run signoff/dmt.toml --only crossings,structure``
failed crossings on two crossings with no entry: each domain's reset synchroniser now
reaches the other domain's dmt_sync2 through the gate that holds its level low.
Sign-off's draft named them as a reset scheme, and the configuration lists them so,
with a reason (crossings 7 of 7 on the next run).

On L2's routed design, ``signoff run signoff/dmt.toml --only slack,electrical,clocks
-j 4`` passed slack (42 of 42) and failed electrical on two pins; the clocks check did
not print before the run ended::

    fail slew/func/SS: 2 pins over; worst g_lane[0].u_lane.stage2_row_a[194]$_DFF_P_/SE
    0.3744 ns (at most 0.32), g_lane[0].u_lane.stage2_row_a[33]$_DFF_P_/SE 0.3743 ns
    (at most 0.32)

Both flops hang on leaf scan_en_tree_0_1724, a BUFx6f at x = 90.6 um whose 18 pins
spread from x = 90 to 190 um on 161 um of wire. The scan enable tree is built after
the first global placement, and the placement stage carried the two flops 100 um away.
Of the 37,177 SE pins of the placed design, 1,649 lay farther than 32 um from their
leaf buffer, twice the leaves' 16 um bins, and 496 farther than 64 um. A first record
run at a7f1e65 was stopped in its routing stage.

L3 moved every SE pin farther than 32 um from its leaf to the nearest leaf in the clock
tree stage. The far pins gather at the banks' edges, where the nearest leaves took
them all (1,591 pins moved): ``make scan-enable-slew`` read 1,788.8 ps at a bank flop's
SE, with 703 pins over 320 ps. A trial on the placed design with a bound of 20, 24 or
28 loads a leaf left 951 to 981 pins farther than 32 um, since no leaf with room lies
nearer to them than their own.

L4 gave the far pins leaves of their own by 16 um bin in the clock tree stage (1,657
pins, 152 leaves), legalized before the tree. The cells that legalization moved
changed the tree: the ECO's skew rounds measured the latest pin at 380.4 ps and put in
2,168 delay buffers. L4 was dropped.

L5 left the tree as built and gave the far pins their own buffers in the ECO stage,
after the clock, placed at the pins and legalized with every other cell locked (447
buffers). The far pins' slew fell to 51.9 ps, but the long wire stayed on the leaf net,
with 319.9 ps at the new buffers' input. ``make clock-report`` on L5 also failed skew
at SS, 65.8 ps against 60: the clock slew step, which puts a buffer midway to a lone far
clock pin, ran after the skew rounds and made that pin the latest
(g_lane[0].u_lane.u_row_b.held_row[0], 375.8 ps). L2 has the same clock stages, so it
had the same skew.

L6 puts each far pins' buffer midway between the leaf and the pins, and the clock slew
buffer before the skew rounds, which then balance against it with 269 delay buffers.
On L6:

================================== ========================= =========================
Check                              Result                    Limit
================================== ========================= =========================
make check-route                   setup +0.8 ps SS, hold    no negative slack, no
                                   +10.0 ps FF, 0 markers,   marker or fault
                                   0 faults
make scan-enable-slew              302.2 ps at a spine       320 ps
                                   buffer's input; leaves
                                   147.9 ps, far buffers
                                   96.2 ps
make clock-report                  374.1 ps insertion, 52.1  380 ps, 60 ps
                                   ps skew at SS; 260.3 ps,
                                   38.7 ps at FF
signoff --only electrical          13 of 13: worst slew      320 ps slew
                                   301.9 ps at SS
                                   (rebuffer22688/A), SE
                                   tree 293.8 ps at TT
================================== ========================= =========================

The hand-off views were rebuilt from L6 (make handoff-views): the LEF abstract and the
pin order table are L2's, and the timing models differ.

Other runs on the way
---------------------

* ``.ci/run`` on a clean clone of a7f1e65 failed in check-floorplan-reset-sync-bad: the
  bad case's search for the chain's next link after the clk synchroniser's second stage
  stopped after 64 buffers, since that stage's output also drives its domain's reset
  tree. The search now follows up to 4,096 (6b69803), and the bad case fails the check
  as it must on the new layout. The function half of that CI run passed, the reset
  bench and the idle checks' bad cases among it.

The record run
--------------

The record run started at 07:28 UTC on 2026-12-24 at d6a94a1 and ended at 09:48. A
``signoff run --only electrical -j 2`` on L6 in the working folder ran beside its flow
and hand-off steps and its first 13 minutes of sign-off (to 07:50), and a CI run of
ca597c2 beside its last 8 minutes of sign-off and its own measures; the machine's
memory in use peaked at 35.8 GB with the first and 26.7 GB from 07:55 to the end
(sampled every 10 s). The flow's DEF and the hand-off views were L6's byte for byte.
The record, build/signoff/make_signoff.txt, as written::

    make signoff
    commit       d6a94a1
    threads      4 (flow), -j 8 (sign-off run)
    release      no
    config       signoff/dmt.toml
    layout       build/flow/final/dmt
    date         2026-12-24 09:48 UTC
    sign-off     SIGNOFF PASS dmt: 29 passed; not applicable: frozen, antenna, levels, faults, record

    step                               verdict          wall (s)  peak (MB)
    flow                               pass                  631      16545
    handoff                            pass                   65       2754
    signoff                            pass                 7332      28149
    check-route                        pass                    5          0
    check-floorplan                    pass                   45        360
    scan                               pass                   85       6877
    clock                              pass                  115       4769
    vt-and-stages                      pass                   50       3170
    handoff-checks                     pass                   30       1693
    grid                               pass                   45       1803

    Peak is the machine's memory in use above the step's start, sampled every 5 s.

The checks as printed, notes left out::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  size         2 of 2 items passed, 50 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 99 s
    PASS  bench        16 of 16 items passed, 117 s
    PASS  placement    4 of 4 items passed, 174 s
    PASS  design       14 of 14 items passed, 183 s
    PASS  equiv        6 of 6 items passed, 293 s
    PASS  coverage     3 of 3 items passed, 336 s
    PASS  lvs          7 of 7 items passed, 638 s
    PASS  electrical   13 of 13 items passed, 1601 s
    PASS  parasitics   3 of 3 items passed, 1604 s
    PASS  slack        42 of 42 items passed, 1610 s
    PASS  corners      11 of 11 items passed, 1610 s
    PASS  gatesim      24 of 24 items passed, 1714 s
    PASS  rtl          7 of 7 items passed, 1800 s
    PASS  drc          3 of 3 items passed, 2443 s
    PASS  mutants      2 of 2 items passed, 2449 s
    PASS  crossings    7 of 7 items passed, 5504 s
    PASS  grid         7 of 7 items passed, 5550 s
    PASS  exceptions   3 of 3 items passed, 5575 s
    PASS  constrained  19 of 19 items passed, 5577 s
    PASS  clocks       16 of 16 items passed, 5577 s
    PASS  sdc          21 of 21 items passed, 5578 s
    PASS  macros       15 of 15 items passed, 5586 s
    PASS  power        4 of 4 items passed, 5950 s
    PASS  ir           2 of 2 items passed, 6437 s
    PASS  routing      5 of 5 items passed, 7307 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       26 figures were written to runs/signoff.csv, not compared

The record check wrote the run's 26 main figures into runs/signoff.csv under dmt, in
place of the rows of the run of 98df420, which stay in that commit. The mutants check
caught 28 of 30 drawn mutants and 19 of 20 in control logic, with one equivalent
mutant and survivors 11, 12 and 91, as at 1.0 (DMT design review, Mutants).

======================================= ================== ==================
Figure                                  Release 1.0        d6a94a1
======================================= ================== ==================
setup slack, SS                         +11.2 ps           +8.7 ps
hold slack, FF                          +8.3 ps            +7.9 ps
shift setup slack, SS                   +8.19 ns           +8.18 ns
synthesized cells (size check)          143,334            142,742
placed cells                            176,028            174,237
cell area                               28,331 um2         28,240 um2
wire length                             1,916,250 um       1,998,175 um
power, workload                         280.6 mW           282.3 mW
static drop, VDD and VSS                1.52%, 1.33%       1.88%, 1.40%
steps a lane-cycle, workload            0.9202             0.9202
clock insertion, SS and FF              366.1, 264.3 ps    374.1, 260.3 ps
clock skew, SS and FF                   51.1, 41.3 ps      52.1, 38.7 ps
hold buffers                            2.79%              1.80% (7,781)
SLVT share                              9.98%              12.17% (21,205)
scan enable slew, SS                    237.6 ps           302.2 ps
models against the block's ports        1.29 ps            1.08 ps
======================================= ================== ==================

The own measures all passed with their bad cases: check-route, check-floorplan (60
chains, longest 630), the scan flush of every chain, scan enable slew, the clock report
(8 of 8), the trunk's bad case, check-vt, lane stages 3 to 5, the hand-off check and
review, and the grid's power and goal-rate solve.

What was run and what was not
-----------------------------

* The release run of this layout, ``make signoff RELEASE=1`` on a clean checkout of the
  commit that holds its record, was not made with it; it was made later at
  d52989d (runs, Release 1.1).
* The layouts L3 to L5 were judged by the own checks named above only, not by sign-off.
* The clocks check of the --only run on L2 printed nothing before the run ended.
