Reset synchronisers on the scan chains
======================================

Run
---

``make gds`` with the flow files of commit 6c28517 (LANES = 1, SCAN_CHAINS = 44,
THREADS = 4), then on that layout ``make check-floorplan
check-floorplan-reset-sync-bad check-route scan-flush scan-flush-bad clock-report
scan-enable-slew`` with the checks of commit aec3eba, and ``signoff run signoff/dmt.toml
--only crossings,structure,equiv,rtl,slack,electrical -j 4``, of which structure and
equiv ended. The earlier figures are
those of the layout of b1d4bd0 (runs, Scan enable tree and scan reorder). Slack is the
final stage's, on extracted wires; setup at SS 0.63 V 100 C, hold at FF.

Cause
-----

The four flip-flops of the two reset synchronisers (DFFASRHQNx1, asynchronous set from
rst_n) were on no chain: the kit has no scan flop with a set or reset pin, so the swap
found no twin for them. The floorplan check counted scan flops only and passed with the
four plain flops off the chains.

Fix
---

* Stitch stage, after the first global placement: an AO22x1 and an INVx1 in the flop's
  Vt in front of D of each of the four, set at the flop's place (A1 = not scan_en,
  A2 = D, B1 = scan_en, B2 = scan input). Their two nets are kept from repair, so the
  mux drives D directly. The second stage of each synchroniser joins its chain right
  after its first stage; chain ends skip both.
* Scan reorder: B2 is the scan input of a muxed flop; each second stage leaves the
  tour and rejoins right after its first stage; the trace after the rewiring stops the
  stage if a pair is apart.
* Floorplan check: every flip-flop counts (scan_chain_cover fails on a plain flop
  without a mux), scan enable pins of a mux are B1 and its inverter's input, and a new
  verdict scan_sync_pairs holds each second stage right after its first.
* Scan flush: the chain trace follows B2 of a mux and faults a plain flop without one.

Tried and left
--------------

The muxes made in the swap stage, before the first global placement, changed that
placement and with it every later one. That routed design missed setup at SS by
11.0 ps (g_lane[0].u_lane.stage3_t_near[17], five endpoints below zero), with 136,583
cells and 10,380 hold buffers (3.17%). Made after the first global placement, the
chains' location order is that of the design without them.

Before and after
----------------

===================================== ====================== ======================
Figure                                b1d4bd0                this run
===================================== ====================== ======================
Flip-flops on chains                  26,108 of 26,112       26,112 of 26,112
                                                             (4 through a scan mux)
Longest chain                         606 flops              607 flops
Cells, routed                         136,620                134,076
Cell area, routed                     --                     20,837.2 um2
Hold buffers                          10,486                 7,484
Hold-buffer area                      3.41%                  2.39%
Setup slack, SS                       +8.9 ps                +9.2 ps
Hold slack, FF                        +6.7 ps                +6.3 ps
Insertion, SS / FF                    338.9 / 235.4 ps       331.1 / 220.6 ps
Skew, SS / FF                         53.0 / 48.8 ps         45.3 / 38.9 ps
Scan enable worst slew, SS            172.0 ps               284.1 ps
Global-route edges over the reduced   526                    688
capacity, after repair
Router violations, rule markers,      0, 0, 0                0, 0, 0
wiring faults
===================================== ====================== ======================

Checks
------

====================================== ========= ==============================================
Check                                  Verdict   Lines of the report
====================================== ========= ==============================================
check-floorplan                        pass      21 of 21; scan_sync_pairs: 2 pairs, none apart
check-floorplan-reset-sync-bad         pass      the case fails scan_chain_cover, scan_chain_ends
                                                 and scan_sync_pairs (18 of 21 pass)
check-route                            pass      +9.2 ps setup at SS, +6.3 ps hold at FF
scan-flush                             pass      44 chains; 26,112 flip-flops chained
scan-flush-bad                         pass      the bench fails chains 5 and 11
clock-report                           pass      6 of 6
scan-enable-slew                       pass      1,780 nets, 30,737 pins; 7 pins over 250 ps,
                                                 none over 320 ps
sign-off structure                     pass      7 of 7
sign-off equiv                         pass      6 of 6, with scan_en = 0
sign-off crossings                     not ended (1)
sign-off rtl                           not ended (1)
sign-off slack                         not ended (1)
sign-off electrical                    not ended (1)
====================================== ========= ==============================================

(1) The machine stopped during the run; the whole sign-off run judges these checks.

Not run here: the whole sign-off run, the function checks (lock, design, bench,
coverage, mutants), gate simulation, lvs, drc and the other layout checks of the
sign-off command.

Open
----

* Scan enable slew: seven SE pins of one leaf (g_lane[0].u_lane.stage2_row_a) lie
  spread by placement and see 258.9 to 284.1 ps at SS, within the 320 ps limit; the
  layout of b1d4bd0 had 172.0 ps. The tree's leaves are grouped at the first global
  placement and not regrouped after placement.
* The hold-buffer breakdown (make hold-breakdown) counts a hold buffer in front of a
  scan mux's B2 under other cell inputs, not under scan inputs.
