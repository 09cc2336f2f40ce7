Whole sign-off run on the routed layout
=======================================

Run
---

``signoff run signoff/dmt.toml -D layout=build/flow_new/final/dmt -j 4 --record``, on the
routed layout that ``make gds`` builds at commit b1d4bd0 (LANES = 1, THREADS = 4; the
flow folder build/flow_new in place of build/flow, so that an earlier run could go on
reading build/flow; its synthesized netlist is byte for byte that of build/flow). ``make gds`` in build/flow afterwards (commit e66bf54, the same flow files) gave a DEF,
netlist, SPEF and GDS byte for byte equal to those of build/flow_new. The
run took 6,430 s on 4 cores. Its figures are in runs/signoff.csv, which the run wrote
(``--record``).

Verdict
-------

::

    SIGNOFF OPEN dmt (not signed off): 27 passed; open: goals; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

Checks
------

=========== ======== ========= ============================================================
Check       Verdict  Items     Lines of the report
=========== ======== ========= ============================================================
lock        pass     2 of 2
size        pass     2 of 2    109,580 cells, buffers and ties aside (at most 246,000)
structure   pass     7 of 7    unread inputs that are listed: 61
bench       pass     16 of 16
design      pass     14 of 14
placement   pass     4 of 4
coverage    pass     3 of 3    lines 98.0% (1,765 of 1,801), branches 96.0% (693 of 722)
equiv       pass     6 of 6    compared with scan_en = 0
lvs         pass     7 of 7    metal and vias traced to every pin; no device extracted
crossings   pass     6 of 6
rtl         pass     7 of 7    899 of 84,424 compare points rest on 20,000 random cycles
grid        pass     7 of 7
parasitics  pass     3 of 3
electrical  pass     13 of 13
slack       pass     42 of 42  macro paths are estimates (typical-only views)
corners     pass     11 of 11
gatesim     pass     24 of 24  synthesized and routed netlists
power       pass     4 of 4    244.8 mW on the workload run, func mode, TT
drc         pass     3 of 3    0 markers beyond the stock rules, on 173 of 864 windows
mutants     pass     2 of 2    28 of 30 over all modules, 19 of 20 in control logic
macros      pass     15 of 15
exceptions  pass     3 of 3    8 exceptions, 348 endpoints
constrained pass     19 of 19  117,970 timed endpoints
clocks      pass     16 of 16
ir          pass     2 of 2    VDD 2.95% (20.6 mV), VSS 2.77% (19.4 mV), against 3%
sdc         pass     21 of 21
routing     pass     5 of 5    0 opens, 0 shorts, 0 rule violations, 1,628 mm of wire
goals       open     0 of 1    bench_steps_per_lane_cycle 0.3389 (at least 0.9)
=========== ======== ========= ============================================================

Worst paths
-----------

From the run's timing reports (timing/MODE/CORNER/setup.rpt and hold.rpt):

====== ====== ============ ============
Mode   Corner Worst setup  Worst hold
====== ====== ============ ============
func   SS     +21.0 ps     +14.3 ps
func   TT     +160.1 ps    +11.4 ps
func   FF     +223.9 ps    +5.8 ps
shift  SS     +8,197.0 ps  +14.3 ps
shift  TT     +8,254.4 ps  +11.4 ps
shift  FF     +8,286.7 ps  +5.8 ps
====== ====== ============ ============

* Setup, func, SS: u_setup.add_b_n[3][27] to u_setup.g_add[3].u_add.total[20], +21.0 ps.
* Hold, FF, both modes: u_miss.fill_data[349] to the data macro
  g_bank[3].u_bank.g_way[1].u_data_high.u_macro, +5.8 ps; the macro's hold is from its
  typical-only view.

Open
----

* goals: the throughput goal, as signoff/pending states (setup unit's frame
  computation; 0.339 steps a lane-cycle against 0.90).
* mutants: three survivors in this run: rtl/dmt_fp_add.sv:36 (NaN test of adder 3's
  second operand in the setup unit), rtl/dmt_regs_counter.sv:16 (the rays-in counter's
  low bits), rtl/dmt_lane_contexts.sv:230 (the free-context mask at a claim). The
  bench's special run has since caught the second (DMT design review, Mutants); the
  other two change no port value for a legal input. The longer special run (330,709
  cycles) makes the next run's gate simulation about 50 minutes longer.
* drc reads a fifth of the die's 10 um windows, as the command draws them; the other
  windows are not checked.
