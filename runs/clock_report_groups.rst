Clock report by sink group
==========================

Layout of 79282b1
-----------------

Run
~~~

``make THREADS=4 clock-report`` and ``make THREADS=4 clock-report-taps`` at 6bee822,
whose flow files and RTL are those of 79282b1: the layout that the whole sign-off run
judges (LANES = 1). Every stage from 1_synth to 6_1_final reads "up to date", so the
report reads the routed database of 79282b1 (build/flow/6_1_final.odb) as built, ECO
stage included. The method is that of the 686bc9f section below: extracted wires,
each sink's latency midway between early and late from the clk or rclk pin driven by
the specification's BUFx2, groups by query. The full tables are
build/flow/reports/clock_report/clock_groups_CLOCK_CORNER.txt.

This layout holds the designed trunk (DMT specification, Clock tree): the tap nets
clk_trunk_tap0 to 3 are found by the report's own walk, ``trunk tap nets
(clk_trunk_tap*): 4``.

Totals against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~

===== ===== ========= ===================== ========== ==============================
Clock Corn. Sinks     Insertion (ps)        Skew (ps)  Target
===== ===== ========= ===================== ========== ==============================
clk   SS    26,473    313.2 to 361.4        48.2       at most 380 ps and 60 ps: pass
clk   FF    26,473    210.2 to 260.5        50.4       at most 380 ps and 60 ps: pass
rclk  SS    64        56.3 to 57.4          1.0        not judged (clk's targets)
rclk  FF    64        35.0 to 36.0          1.0        not judged (clk's targets)
===== ===== ========= ===================== ========== ==============================

The clk sinks are 26,438 flip-flop clock pins and 35 SRAM clock pins of 31 macros.
The earliest sink at SS is u_secant.second_copy[2] (ungated), at FF
u_miss.entry_line[433]; the latest at both corners is a flop of
g_lane[0].u_lane.u_leaves.owner (bits 8 and 35).

Tap groups of clk
~~~~~~~~~~~~~~~~~

Sinks by tap from the clock report; each tap's weight from the clock tree stage
(build/flow/logs/4_1_cts.log, ``clock taps`` line); each tap buffer's origin from the
routed database:

=============== ======= ====== ============== ================= ================= ===========
Tap net         Sinks   Trunk  Tap buffer at  SS insertion (ps) FF insertion (ps) Skew SS, FF
                        weight (um)                                               (ps)
=============== ======= ====== ============== ================= ================= ===========
clk_trunk_tap0  8,590   6,099  (90.7, 62.4)   331.6 to 361.4    232.1 to 260.5    29.7, 28.5
clk_trunk_tap1  6,099   6,099  (237.8, 74.8)  318.5 to 351.6    214.6 to 237.3    33.1, 22.8
clk_trunk_tap2  5,860   5,860  (316.1, 63.5)  313.2 to 337.5    210.2 to 231.1    24.3, 21.0
clk_trunk_tap3  5,924   5,924  (289.4, 92.3)  313.3 to 352.4    217.7 to 249.5    39.1, 31.8
no tap          0       --     --             --                --                --
=============== ======= ====== ============== ================= ================= ===========

The four tap groups hold all 26,473 clk sinks at both corners; rclk has no trunk. No
tap spans more than 39.1 ps; the block's 48.2 ps at SS is tap 0's late end (361.4 ps)
against tap 2's early end (313.2 ps). Tap 0, the farthest west, holds the latest sink
at both corners.

Tap weight and sinks. The trunk splits its loads by weight: one for a flop, the count
of input pins on the output net for a clock gate. The stage's check reads the weights
6,099, 6,099, 5,860 and 5,924 (4.0% spread about the mean, under its 10% limit). The
report's sinks agree for taps 1 to 3. Tap 0 holds 2,491 more: u_setup.u_clock_gate.u_icg,
under tap 0, drives 426 further clock gates besides its 2,525 flops; each of those
counts one in the weight, and their outputs carry 2,917 clock pins in the placed
database (build/flow/3_2_place.odb), so 6,099 - 426 + 2,917 = 8,590. By sinks tap 0
stands 29.8% above the mean of 6,618. The targets hold with this split; a weight that
follows nested gates is not built (see Open below).

``make clock-report-taps`` renames the tree's nets at the first level of four or more
below the port; on this layout that level is the trunk's own four tap nets, and the
case prints the same four groups (8,590, 6,099, 5,860 and 5,924 sinks at both
corners, 26,473 in all; "the tap groups hold every clk sink at both corners").

Groups of clk
~~~~~~~~~~~~~

========================================================= ====== ================= ================= ===========
Group                                                     Sinks  SS insertion (ps) FF insertion (ps) Skew SS, FF
                                                                                                     (ps)
========================================================= ====== ================= ================= ===========
1,127 clock gates' groups together                        22,839 313.3 to 361.4    210.2 to 260.5    --
ungated flops                                             3,599  313.2 to 355.9    212.5 to 255.5    42.7, 42.9
gate u_setup.u_clock_gate.u_icg                           2,525  336.4 to 349.6    237.0 to 248.9    13.3, 12.0
gate u_secant.u_slot_gate.u_icg                           2,426  318.5 to 335.0    219.1 to 229.0    16.5, 9.9
gate u_secant.u_pipe_gate.u_icg                           936    318.4 to 323.1    211.3 to 219.1    4.8, 7.8
gate g_lane[0].u_lane.u_stage6_gate.u_icg                 831    322.4 to 342.0    226.8 to 239.4    19.5, 12.6
gate g_lane[0].u_lane.u_step.g_bank_gate[1].u_gate.u_icg  641    328.7 to 336.7    214.6 to 220.4    8.0, 5.8
gate g_lane[0].u_lane.u_stage4_gate.u_icg                 320    325.5 to 349.3    227.0 to 241.7    23.8, 14.8
gate g_lane[0].u_lane.u_stage5_gate.u_icg                 320    328.5 to 344.7    229.1 to 244.1    16.2, 14.9
SRAM clock pins, 31 macros                                35     333.6 to 352.3    222.8 to 247.4    18.7, 24.6
========================================================= ====== ================= ================= ===========

The gate rows are the five largest groups by sinks, then the two further groups among
the three of widest skew at a corner: at SS stage 4 (23.8 ps), stage 6 and
u_secant.u_slot_gate; at FF stage 5 (14.9 ps), stage 4 and stage 6. Every other
gate's group spans less. A gate's group is the flops whose nearest gate it is: the
2,917 clock pins under the 426 gates that u_setup.u_clock_gate.u_icg drives stand in
those gates' own groups. The ungated flops span 42.7 ps of the 48.2 ps at SS.

SRAM clock pins: earliest g_bank[2].u_bank.g_way[0].u_tag (333.6 ps SS, 222.8 ps FF),
latest g_bank[1].u_bank.g_way[0].u_tag (352.3 ps SS, 247.4 ps FF). Excerpt (SS, first
and last lines)::

    ss   clk  macro    g_bank[0].u_bank.g_way[0].u_data_high.u_macro: clk 349.6 ps
    ss   clk  macro    g_bank[0].u_bank.g_way[0].u_data_low.u_macro: clk 345.6 ps
    ss   clk  macro    g_lane[0].u_lane.u_stack.g_macro[0].u_regfile.u_macro: rclk 350.9, wclk 350.0 ps
    ss   clk  macro    g_lane[0].u_lane.u_stack.g_macro[3].u_regfile.u_macro: rclk 336.7, wclk 336.7 ps
    ss   clk  macro    g_lane[0].u_lane.u_state_b.u_macro: clk 340.0 ps

Mean latency over the clk sinks (clock_latency_CORNER.txt): 335.2 ps at SS and
231.0 ps at FF.

Verdicts
~~~~~~~~

::

    PASS insertion_ss                 361.4 ps at g_lane[0].u_lane.u_leaves.owner[8]$_DFFE_PP_/CLK, at most 380 ps
    PASS skew_ss                      48.2 ps over 26473 flop and SRAM clock pins, at most 60 ps
    PASS insertion_ff                 260.5 ps at g_lane[0].u_lane.u_leaves.owner[35]$_DFFE_PP_/CLK, at most 380 ps
    PASS skew_ff                      50.4 ps over 26473 flop and SRAM clock pins, at most 60 ps
    PASS sinks_reached                0 of 26473 flop and SRAM clock pins without the clk edge
    PASS groups_traced_clk            0 of 26473 clk sinks not traced back to a port
    PASS groups_traced_rclk           0 of 64 rclk sinks not traced back to a port
    PASS hold_buffer_area             6845 hold buffers, 443.0 of 21160.0 um2 = 2.09%, under 7.0%
    8 passed, 0 failed

``make THREADS=4 clock-report-bad`` on the same layout fails, as it must, on its three
faults (tests/cases/clock/bad_tree.tcl)::

    FAIL insertion_ss                 619.2 ps at g_bank[0].u_bank.line_valid[0]$_DFFE_PP_/CLK, at most 380 ps
    FAIL skew_ss                      529.5 ps over 26473 flop and SRAM clock pins, at most 60 ps
    FAIL skew_ff                      340.0 ps over 26473 flop and SRAM clock pins, at most 60 ps
    FAIL hold_buffer_area             6845 hold buffers, 2994.0 of 23711.7 um2 = 12.63%, under 7.0%
    4 passed, 4 failed

The clock figures equal those of the layout before the ECO stage (Closure of the
integrated layout, runs, runs G and H: skew 48.2 ps SS and 50.4 ps FF); the ECO's hold
buffers sit on data paths and leave the tree as it was. They bring the hold buffers to
6,845 (2.09% of cell area).

Open
~~~~

* The trunk's weight stops at the first clock gate below a load; a gate that drives
  gates counts one for each. Tap 0 holds 29.8% more sinks than the mean. A weight
  that counts every clock pin below a load would even the taps by sink; its effect on
  skew is not measured.

Layout of 686bc9f (history)
---------------------------

The report on the layout before the designed trunk, kept as the record of that
layout; its figures are not those of the signed-off layout.

Run
~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~

===== ===== ========= ===================== ========== ==============================
Clock Corn. Sinks     Insertion (ps)        Skew (ps)  Target
===== ===== ========= ===================== ========== ==============================
clk   SS    26,083    285.9 to 338.9        53.0       at most 380 ps and 60 ps: pass
clk   FF    26,083    186.6 to 235.4        48.8       at most 380 ps and 60 ps: pass
rclk  SS    64        64.1 to 65.7          1.6        not judged (clk's targets)
rclk  FF    64        39.4 to 41.3          1.9        not judged (clk's targets)
===== ===== ========= ===================== ========== ==============================

Groups of clk
~~~~~~~~~~~~~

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
~~~~~~~~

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
