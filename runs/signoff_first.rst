First whole sign-off run
========================

Run
---

``signoff run signoff/dmt.toml -j 2 --out build/signoff/whole``, started on the routed
layout of commit 10c7e0d (the first routed design, runs/route_first.rst: 143,771 cells,
1,302 router markers), RTL of that commit. Two cores, since a flat run of this size
needs most of the machine's memory; it peaked near 20 GB. The run was still going when
this record was written; the checks below are those it had finished, in the order
they finished, with their lines from the run's log. The clean route of b9aa0be
(runs/route_drc.rst) came later and has not had a whole run.

Results
-------

=========== ======== ========= ===========================================================
Check       Verdict  Items     Lines of the report
=========== ======== ========= ===========================================================
lock        pass     2 of 2
size        pass     2 of 2
structure   pass     7 of 7    unread inputs that are listed: 61
design      pass     14 of 14
crossings   pass     6 of 6    mode shift only shifts scan chains, and was not searched
equiv       pass     6 of 6    compared only with scan_en = 0
placement   pass     4 of 4
bench       pass     16 of 16
lvs         fail     5 of 7    58 shorts (VDD to VSS and signal nets), 6 of 150,678 nets
                               open, all where the router left markers
grid        pass     7 of 7
rtl         pass     7 of 7
power       pass     4 of 4    activity from a run without cell delays; macro power as
                               the limits state (estimates)
electrical  fail     7 of 13   slew, 158 pins over at SS in each mode; worst
                               scan_en_tree_1_24/A 0.7995 ns (at most 0.32)
parasitics  fail     0 of 3    6 of 150,398 loaded nets with no or partial parasitics:
                               the 6 open nets of lvs
slack       pass     42 of 42  every mode at SS, TT and FF; macro paths are estimates
                               (typical-only views)
corners     pass     11 of 11  one set of RC rules serves the slow and the fast corner
ir          pass     2 of 2    VDD 2.95% (20.6 mV), VSS 2.77% (19.4 mV), against 3%
coverage    pass     3 of 3
=========== ======== ========= ===========================================================

Worst paths
-----------

From the run's timing reports (timing/func/CORNER/setup.rpt and hold.rpt):

====== ============== =============
Corner Worst setup    Worst hold
====== ============== =============
SS     +19.7 ps       +10.1 ps
TT     +219.8 ps      +7.9 ps
FF     +265.5 ps      +2.4 ps
====== ============== =============

Diagnosis and next fixes
------------------------

* lvs and parasitics: the shorts and opens sit where the first routed design had router
  markers (the stack register files' pins under M5 tracks, the crowded bank mouths).
  The clean route removes those markers; a whole run on it is the next step.
* electrical: the scan enable tree's upper levels drive long nets; the tree is kept
  from repair as built, so its level-1 buffers see 0.80 ns of slew. The tree needs
  smaller groups or repeaters on its upper nets.
* Not reached in this record: gatesim, mutants, clocks, sdc, constrained, exceptions,
  macros, routing, drc, goals, faults, levels, record.
