Release 1.1
===========

Release 1.1 is commit d52989d. Its RTL holds change 1.1 and the register port's reset
holds, and its layout is that of d6a94a1 (the commits after it hold records only).
``make signoff RELEASE=1`` on a clean checkout of it gave SIGNOFF PASS with every own
measure passing.

The release run
---------------

``make signoff RELEASE=1 THREADS=4 SIGNOFF_JOBS=8`` on 2026-12-24, from 15:36 to 18:08
UTC, in a clean clone of main at d52989d beside the locked limits, so that the lock
check compared them, with build/ a link to an empty folder under /var/cache. It built
the flow to GDS with 4 threads and the hand-off views, ran ``signoff run
signoff/dmt.toml -j 8 --release``, which applies the release bars, fails any open item
and holds the figures to the committed record (runs/signoff.csv, written by the run
of d6a94a1), then every own measure with its bad cases.

Other work ran beside it: the reset bench and its bad case in both simulators and the
idle checks' bad cases from 15:37 to 15:55, and a CI run of a later commit (.ci/run)
from 15:58 to about 16:35. The flow step took 760 s, against 631 s in the record run,
and the sign-off step 8,000 s, against 7,332 s. Sampled every 10 s over the whole run,
the machine's memory in use peaked at 39.6 GB of 47 GB at 16:02, with the CI run
beside it, and at 26.6 GB from 16:40 to the end, when the release run ran alone.

The record, build/signoff/make_signoff.txt, as written::

    make signoff
    commit       d52989d
    threads      4 (flow), -j 8 (sign-off run)
    release      yes (--release)
    config       signoff/dmt.toml
    layout       build/flow/final/dmt
    date         2026-12-24 18:08 UTC
    sign-off     SIGNOFF PASS dmt: 30 passed; not applicable: frozen, antenna, levels, faults

    step                               verdict          wall (s)  peak (MB)
    flow                               pass                  760       8583
    handoff                            pass                   70       2531
    signoff                            pass                 8000      38459
    check-route                        pass                    5          0
    check-floorplan                    pass                   45         64
    scan                               pass                   70       1921
    clock                              pass                   80       2871
    vt-and-stages                      pass                   40       2794
    handoff-checks                     pass                   30       1456
    grid                               pass                   40       1621

    Peak is the machine's memory in use above the step's start, sampled every 5 s.

Verdict
-------

The checks as printed, notes left out::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 3 s
    PASS  size         2 of 2 items passed, 58 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 136 s
    PASS  bench        16 of 16 items passed, 138 s
    PASS  design       14 of 14 items passed, 183 s
    PASS  placement    4 of 4 items passed, 243 s
    PASS  grid         7 of 7 items passed, 286 s
    PASS  equiv        6 of 6 items passed, 387 s
    PASS  coverage     3 of 3 items passed, 396 s
    PASS  crossings    7 of 7 items passed, 929 s
    PASS  lvs          7 of 7 items passed, 1854 s
    PASS  rtl          7 of 7 items passed, 1921 s
    PASS  gatesim      24 of 24 items passed, 2463 s
    PASS  electrical   13 of 13 items passed, 2509 s
    PASS  parasitics   3 of 3 items passed, 2515 s
    PASS  slack        42 of 42 items passed, 2522 s
    PASS  corners      11 of 11 items passed, 2522 s
    PASS  mutants      2 of 2 items passed, 2762 s
    PASS  power        4 of 4 items passed, 2795 s
    PASS  drc          3 of 3 items passed, 2931 s
    PASS  ir           2 of 2 items passed, 6850 s
    PASS  macros       15 of 15 items passed, 6850 s
    PASS  exceptions   3 of 3 items passed, 6996 s
    PASS  constrained  19 of 19 items passed, 6999 s
    PASS  clocks       16 of 16 items passed, 6999 s
    PASS  sdc          21 of 21 items passed, 7000 s
    PASS  routing      5 of 5 items passed, 7974 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS dmt: 30 passed; not applicable: frozen, antenna, levels, faults

No check failed, and the run's list of checks not run was empty. The record check found
every figure that the two runs share equal to the record of d6a94a1, since the layout,
the bench and the seeds are those of that run.

The worst paths of the slack check, as printed::

    setup/func/SS          0.008712 ns (at least 0), g_lane[0].u_lane.stage6_node[37]$_DFF_P_/QN
                           to g_lane[0].u_lane.u_step.stage7[315]$_DFF_P_/D
    output_setup/func/SS   0.13117 ns (at least 0), u_rst_sync_clk.rst_out$_DFF_PN1_/QN to req_ready
    hold/func/FF           0.007887 ns (at least 0), u_miss.fill_data[6]$_DFF_P_/QN to
                           g_bank[3].u_bank.g_way[0].u_data_low.u_macro/wd_in[6]
    output_hold/func/FF    0.052193 ns (at least 0), u_setup.r_v[1][19]$_DFFE_PP_/QN to scan_out[35]
    setup/shift/SS         8.1828 ns (at least 0), reg_wdata[11] to
                           u_regs.u_port.held_write_data[11]$_DFF_P_/D

Targets and results
-------------------

================================ ======================== ==================================
Target                           Limit                    Result of the release run
================================ ======================== ==================================
Core clock, SS 0.63 V 100 C      0.952 ns                 +8.7 ps worst setup
Hold at FF                       no negative slack        +7.9 ps worst hold
Shift mode, 100 MHz              10.0 ns                  +8.18 ns worst setup
Die area                         at most 85,347 um2       85,347 um2 (355.968 x 239.760 um)
Steps per lane-cycle (workload)  at least 0.90            0.9202
Clock slew at TT                 at most 60 ps            51.9 ps
Static IR drop, workload         3% per rail              1.88% VDD, 1.40% VSS at 282.3 mW
DRC and LVS                      no marker, no open or    0 judged markers (173 of 864
                                 short                    windows); lvs 7 of 7
Mutants                          26 of 30, 14 of 20 in    93.3% over all modules, 95.0% in
                                 control logic            control logic
Coverage                         90% of lines and         98.3% of lines, 97.0% of branches
                                 branches
Clock insertion (own)            at most 380 ps           374.1 ps at SS, 260.3 ps at FF
Clock skew (own)                 at most 60 ps            52.1 ps at SS, 38.7 ps at FF
Hold buffers (own)               under 7% of cell area    1.80% (7,781 cells)
SLVT share (own)                 at most 35%              12.17% (21,205 cells)
Scan enable slew (own)           0.32 ns                  302.2 ps at SS
Scan chains (own)                at most 640 flip-flops   60 chains, longest 630; all flush
Hand-off models (own)            within 3.9 ps of the     within 1.08 ps at SS and FF
                                 block's port timing
================================ ======================== ==================================

The release run's figures equal those of the record run of d6a94a1 (runs, Whole
sign-off run of the layout with the reset holds). Its grid step solved the goal rate
from the workload's own rate on this layout (0.9202 steps a lane-cycle): 2.28% on VDD
and 1.58% on VSS at 280.4 mW, the own estimate beside sign-off's ir check.

Views
-----

The hand-off step rebuilt the LEF, both Liberty models and the pin order table from
the routed database, and the rebuilt check found each equal to the committed copy (4 of
4): views/dmt.lef, views/dmt_ss.lib, views/dmt_ff.lib and doc/pin_order.rst are those
of this run. ``make handoff-check`` (each model within 1.08 ps of the block's own port
timing at SS and FF) and ``make handoff-review``, with their bad cases, passed in the
same run.

What was run and what was not
-----------------------------

* Run: the whole of ``make signoff RELEASE=1`` as above, once.
* The run's step times are longer than the record run's because of the work beside it;
  its figures equal the record's all the same, as the record check shows, and the
  rebuilt views equal the committed ones.
* Not run: the kit has no antenna rules and no LVS deck. The lvs check traced the
  GDS's metal and vias to the cells' pins without extracting devices, and the drc deck
  ran on 173 of the die's 864 windows, as the command's notes say.
* The pins' order within each edge differs from release 1.0's; the edges, layers,
  counts and outline are the same.
