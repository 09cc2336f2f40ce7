Clock report by sink group
==========================

Run
---

``make clock-report`` on the routed layout that ``make gds`` builds at commit 686bc9f
(LANES = 1, THREADS = 4; the same layout as b1d4bd0's, clock figures equal to the
specification's). The report extracts the routed wires and reads each sink's latency
midway between early and late, from the clk or rclk pin driven by the specification's
BUFx2. The full tables, a line a group, are build/flow/reports/clock_report/
clock_groups_CLOCK_CORNER.txt.

Groups are found by query: a sink's clock path is walked back to its port, and the
nearest clock gate (by the kit's ICG masters) names its group; flops under no gate
form the ungated group; SRAM clock pins are listed by macro; a net named
clk_trunk_tap<N> on the walk names a tap group. This layout has no tap net.
``make clock-report-taps`` renames the five nets of the tree's fourth level as tap
nets (tests/cases/clock/trunk_taps.tcl): the five tap groups hold 5,442, 3,240, 1,714,
4,970 and 10,717 sinks, all 26,083 at both corners.

Totals against the targets
--------------------------

===== ===== ========= ===================== ========== ==============================
Clock Corn. Sinks     Insertion (ps)        Skew (ps)  Target
===== ===== ========= ===================== ========== ==============================
clk   SS    26,083    285.9 to 338.9        53.0       at most 380 ps and 60 ps: pass
clk   FF    26,083    186.6 to 235.4        48.8       at most 380 ps and 60 ps: pass
rclk  SS    64        64.1 to 65.7          1.6        not judged (clk's targets)
rclk  FF    64        39.4 to 41.3          1.9        not judged (clk's targets)
===== ===== ========= ===================== ========== ==============================

Groups of clk
-------------

========================================= ====== ================= ================= ===========
Group                                     Sinks  SS insertion (ps) FF insertion (ps) Skew SS, FF
========================================= ====== ================= ================= ===========
1,063 clock gates' groups together        22,567 285.9 to 334.8    186.6 to 235.4    --
ungated flops                             3,481  287.1 to 338.9    189.0 to 234.7    51.8, 45.7
gate u_setup.u_clock_gate.u_icg           2,525  295.7 to 316.9    202.4 to 217.9    21.2, 15.5
gate g_lane[0].u_lane.u_stage2_gate.u_icg 359    303.0 to 324.5    193.7 to 208.3    21.5, 14.7
gate g_lane[0].u_lane.u_stage5_gate.u_icg 320    290.8 to 305.1    --                14.2, --
gate g_lane[0].u_lane.u_stage6_gate.u_icg 831    --                192.8 to 202.9    --, 10.1
SRAM clock pins, 31 macros                35     286.3 to 319.6    186.6 to 222.5    33.2, 35.9
========================================= ====== ================= ================= ===========

The gate rows are the three groups of widest skew at each corner; "--" marks a corner
at which the group is not among them. Every other gate's group spans less. The ungated
flops span 51.8 ps of the 53.0 ps at SS: the earliest and the latest clk sinks of the
block are both ungated flops.

Excerpt (SS, SRAM clock pins, first and last lines)::

    ss   clk  macro    g_bank[0].u_bank.g_way[0].u_data_high.u_macro: clk 309.4 ps
    ss   clk  macro    g_bank[0].u_bank.g_way[0].u_data_low.u_macro: clk 311.7 ps
    ss   clk  macro    g_lane[0].u_lane.u_stack.g_macro[0].u_regfile.u_macro: rclk 302.6, wclk 319.2 ps
    ss   clk  macro    g_lane[0].u_lane.u_stack.g_macro[3].u_regfile.u_macro: rclk 286.4, wclk 286.3 ps
    ss   clk  macro    g_lane[0].u_lane.u_state_b.u_macro: clk 315.0 ps

The register files' rclk and wclk are their read and write clock pins, both on clk.

Verdicts
--------

::

    PASS insertion_ss                 338.9 ps at u_miss.fill_data[507]$_DFF_P_/CLK, at most 380 ps
    PASS skew_ss                      53.0 ps over 26083 flop and SRAM clock pins, at most 60 ps
    PASS insertion_ff                 235.4 ps at u_miss.entry_line[474]$_DFFE_PP_/CLK, at most 380 ps
    PASS skew_ff                      48.8 ps over 26083 flop and SRAM clock pins, at most 60 ps
    PASS sinks_reached                0 of 26083 flop and SRAM clock pins without the clk edge 
    PASS groups_traced_clk            0 of 26083 clk sinks not traced back to a port 
    PASS groups_traced_rclk           0 of 64 rclk sinks not traced back to a port 
    PASS hold_buffer_area             10486 hold buffers, 718.4 of 21087.8 um2 = 3.41%, under 7.0%
    8 passed, 0 failed
