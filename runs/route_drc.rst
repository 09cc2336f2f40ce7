Clean route: router violations to zero
=======================================

Run
---

``make FLOW_DIR=build/flowdrc THREADS=8 gds``, then ``make clock-report``,
``make check-floorplan`` and ``make check-floorplan-bad`` with the same folder and
threads, LANES = 1, SCAN_CHAINS = 44, from synthesis (the netlist equals that of
the first routed design). Each row below is one such run on the flow of its commit.
Router violations are the router's count after detailed routing
(``detailed_route -check_only``); rule markers are ``drt::check_drc`` on the final
layout; wiring faults are ``check_wiring``. Slack is worst slack in functional mode
on extracted wires, setup at SS and hold at FF.

Causes
------

Markers of the first routed design (runs, First routed design), read from the
final rule check by place and by the shapes they name:

==== ============================================= ========= ==========================================
No.  Cause                                         Markers   Cure
==== ============================================= ========= ==========================================
1    Stacks 0 and 2 (R0): their M4 pins lie under  767       R0 register files stand 0.216 um (half an
     M5 tracks, so the router enters them by a               M5 pitch, 4 sites) off the 0.432 um grid;
     via from M5, whose M4 pad reaches the                   the pins then fall between M5 tracks, as
     macro's M4 supply stripe 0.024 um behind the            those of the MY copies do, and are entered
     pin (shorts and spacing to VDD and VSS)                 along M4
2    State B and record C backs 0.014 um apart:    4         Backs of neighbouring lane macros stand
     obstructions closer than the spacing rule               0.432 um apart or more (now 0.446 to
     on M1 to M4                                             0.496 um)
3    Mouths of banks 1 and 2: the bank's output    549 of    Bank logic guides reach 17.28 um under the
     logic, held to 6.48 um of rows under the      689       band (was 8.64 um); placement density 0.65
     band, met the lane's line registers in                  (was 0.70)
     many-pin cells at 71% to 74% of the area
     (router violations after cures 1 and 2)
==== ============================================= ========= ==========================================

Causes 1 and 2 are fixed shapes, which the router cannot move: it stopped after 4
rounds with 1,384 left. After their cures it stopped after 4 rounds with 689 left,
549 of them at the mouths of cause 3. The backs of the stack pairs (0.280 um apart)
and of the banks (0.446 um) carry no markers. The supply grid carries none of its own: the
markers that name VDD or VSS lie at cause 1 or beside the M5 straps' via stacks in
the congested mouths of cause 3.

Before and after
----------------

========================= ======= ========== ======= ====== ======== ======= ============= =========
Run                       Commit  Router     Rule    Wiring Setup SS Hold FF Insertion SS  Hold area
                                  violations markers faults (ps)     (ps)    (ps)
========================= ======= ========== ======= ====== ======== ======= ============= =========
first routed design       4605bbe 1,384      1,302   103    +12.5    +2.9    341.3         5.26%
(THREADS = 4)
cures 1 and 2             d08c8a5 689        632     81     +13.3    +3.7    --            5.25%
density 0.60              --      0          0       0      +12.6    -1.6    --            5.83%
density 0.60, hold rounds --      0          0       0      +13.5    +6.7    385.9 (fails) 6.95%
density 0.65, hold rounds --      312        309     4      +3.3     +1.4    334.5         6.52%
density caps (blockage)   --      --         --      --     --       --      --            --
density 0.65, reach       b9aa0be 0          0       0      +12.1    +4.4    334.9         6.87%
17.28 um, hold rounds
========================= ======= ========== ======= ====== ======== ======= ============= =========

The first row is the run of runs, First routed design, at THREADS = 4 in the
flow's own folder. Every trial between the two commits keeps cures 1 and 2 and
8.64 um of bank reach. "--" in the commit column marks a trial that was not kept; "--" for insertion, a run
whose clock report was not taken. Hold rounds are the route stage's further rounds
of hold repair on the rerouted global routes (up to two, while hold at FF lies under
the 8 ps margin): at density 0.60, hold at FF fell from +8.0 ps at repair to
-14.9 ps once the repaired cells were made legal and routed again. Density caps were
placement blockages of at most 50% over the mouths of banks 1 and 2; the legaliser
refuses fixed cells under such a blockage, and placement stopped (DPL-0033, 250 taps
and end caps under the two boxes; Implementation tools, Tool versions, names the tool
behind each message prefix).

Kept design
-----------

The run at b9aa0be, stage figures (``make times`` and the FIGURE lines); a second
run from synthesis at b9aa0be gave the same figures.

=========================================== ==================
Figure                                      Value
=========================================== ==================
placed setup slack at SS, ideal clocks      +9.8 ps
gcell edges over the cut capacity           1,231 (745 after repair, all with free tracks)
router violations                           0 (closed in its rounds)
rule markers, final                         0
wiring faults                               0
setup slack, SS and FF, extracted           +12.1 ps, +237.8 ps
hold slack, SS and FF, extracted            +13.1 ps, +4.4 ps
clock insertion and skew, SS                334.9 ps, 45.2 ps
clock insertion and skew, FF                226.5 ps, 39.4 ps
hold buffers                                23,898, 6.87% of 21,723.6 um2
cells                                       150,264
route stage                                 180 s, 4.32 GB
=========================================== ==================

* ``make clock-report``: 6 of 6 checks pass.
* ``make check-floorplan``: 20 of 20 checks pass, two of them new: macro_gaps
  (no two macros between 0 and 0.144 um apart) and regfile_pin_tracks (no M5 track
  over a register file's pin); on the placed design of the first routed design both
  fail (the 0.014 um gap; 210 pins each on stacks 0 and 2).
* ``make check-floorplan-bad``: the check fails 7 of 20, as it must.

Open
----

* Hold buffers take 6.87% of the cell area against the clock report's limit of 7%;
  at density 0.60 the further round of hold repair at global route added 4,424 of
  them (19,388 without it, 23,812 with it).
* Setup at SS after repair at global route is +1.8 ps; extraction gives +12.1 ps.
