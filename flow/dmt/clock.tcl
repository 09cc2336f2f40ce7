# DMT clock plan (specification, Clock tree): the tree's cells and limits,
# the hold corner, and the repair margins after the tree. Read by the stages
# after placement (cts, route, final) and by the clock report.

# ---------------------------------------------------------------- targets

# Over every flop and SRAM clock pin of clk, at every corner.
set clock_insertion_limit 380   ;# ps, latency from the clk port
set clock_skew_limit       60   ;# ps, latest minus earliest sink
set hold_area_limit       7.0   ;# percent of cell area in hold buffers

# ---------------------------------------------------------------- corners

# Setup is signed off at SS and hold at FF (specification, Clocks and
# constraints). The stages after placement time both at once: SS Liberty from
# setup.tcl, FF Liberty of the same Vt flavours here. The macros have only a
# typical view, read at both corners.
set corners {ss ff}
set fast_libs {}
foreach vt {LVT RVT SLVT} {
    lappend fast_libs \
        $lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz
}

# ---------------------------------------------------------------- tree cells

# SLVT buffers: the kit's tree in LVT gave about 300 ps of insertion at
# 52,000 cells, and this block has 139,000 over 356 x 240 um, so the faster
# flavour keeps insertion under the 380 ps target at SS. No BUFx4: the
# builder used it on middle levels with 40 fF loads and 120 ps edges.
set clock_root_buffer  BUFx24_ASAP7_75t_SL
set clock_buffers      {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

# Designed trunk (flow/lib/trunk.tcl): on. The port's BUFx24 drives the
# trunk's M6/M7 wire, at double spacing, the 180 um to the sink centroid
# unbuffered, where one BUFx24 drives four taps of equal clock-pin count; the
# builder builds below the taps, which keeps its tree as shallow as its own
# from the port. Latency and skew over flop and SRAM clock pins after the tree
# (placed design of bd9743b, estimated; make clock-report on 4_1_cts.odb):
#                                                     SS (ps)          FF (ps)
#   builder's own tree from the port, skew limit 40   304-338, 34.1    200-236, 36.3
#   trunk, 2 buffers, 4 taps of equal load count      300-346, 45.7    199-242, 42.3
#   the same, taps of equal clock-pin count           287-339, 51.5    188-230, 42.0
#   the same, skew limit 25 (kept)                    298-336, 37.4    197-228, 30.8
# Routed (placed design of bd9743b, make clock-report), by the trunk's rule:
#                                                     SS (ps)          FF (ps)          hold
#   2 x width, 2 x spacing: routed at 1 x width       313-354, 40.4    213-246, 33.6    2.69%
#   5 x width, 2 x spacing: hold at FF -4.1 ps        301-351, 49.5    193-227, 34.4    2.56%
#   1 x width, 2 x spacing (kept)                     308-347, 39.3    208-237, 28.5    2.75%
# Earlier tries (placed design of 48bab71, SS): buffers 60 um apart 371 to
# 426 ps, 55 ps; 150 um apart 306 to 374 ps, 68 ps; the builder on the taps
# and the 1,063 clock gates' nets alone (-clk_nets) 316 to 672 ps, 357 ps,
# since it then leaves gated branches unbalanced.
set clock_trunk        1
set clock_trunk_buffer BUFx24_ASAP7_75t_SL
set clock_trunk_step   400.0   ;# um between trunk buffers: longer than the trunk, so only its ends get one
set clock_trunk_layers M6-M7   ;# the trunk's layers (specification, Clock tree)
set clock_trunk_width  1       ;# times the layer's width: M6 and M7 tables of widths hold 1 and 5 times, not 2
set clock_trunk_spacing 2       ;# times the layer's spacing
set clock_trunk_branches {4}   ;# fanout of each branch level; the last level's cells are the taps
set clock_tap_buffer   BUFx24_ASAP7_75t_SL
set clock_tap_spread   10.0    ;# percent of the mean that the taps' clock pins may differ by
set clock_tap_least    4       ;# taps at least: fewer leave each tap's subtree deeper than the builder's own tree
set clock_tap_most     8       ;# taps at most: more put the branch level's wires back into the builder's skew

# The tree builder starts at the clk port, keeps the trunk's cells and nets
# (dont_touch) and builds below the taps, gated branches balanced with the
# rest (port). Listed instead (taps: -clk_nets with the four tap nets, rclk's
# and the 1,099 nets behind clock gates and macro clock buffers on them), it
# gives every listed net a tree of its own and balances none against the
# others: 240.9 to 602.2 ps, skew 361.3 ps at SS after the tree, against
# 328.3 to 355.5 ps, skew 27.3 ps (placed design of 686bc9f, estimated;
# make clock-report on 4_1_cts.odb).
set clock_tree_nets    port

# Sinks a leaf buffer drives, and how far apart they may stand: 20 clock
# pins of about 0.6 fF and their wire keep the leaf slew low at SS.
set clock_cluster_size     20
set clock_cluster_diameter 40   ;# um

# Clock slew aim at the register pins, in ps; sign-off holds clock-pin slew
# to 60 ps at the typical corner, which is about 90 ps at SS.
set clock_max_slew 80

# The tree's skew limit, the builder's reserve for routing included. At the
# 60 ps target the routed design had 67 ps at SS (placed design of 48bab71):
# the tree got 40. Below the trunk's taps 40 left 45.7 ps at SS after the
# tree; 25 leaves 37.4 ps, and routing adds about 3 (above).
set clock_tree_skew 25   ;# ps

# The tree is timed by its data paths: balanced by place alone it came out
# with 143 ps of skew and 365 to 508 ps of latency at SS, against 106 ps and
# 292 to 399 ps timed (tree builder's figures, placed design of 14f8ad0,
# with the logic guides still in force).
set clock_tree_timing 1

# Clock wires are estimated as M5, where the tree routes (19 ohm/mm per um
# against the platform's 51 for a generic clock wire).
set clock_wire_layer M5

# Non-default rule of the upper tree levels: double spacing against
# crosstalk; the nets at the registers stay on the default rule.
set clock_ndr_levels half

# A clock gate whose sinks spread wider than this is cloned, and every gate
# stands at its sinks' centroid before the tree (flow/lib/cts.tcl). 60 um is
# about what one level of the builder's tree spans at 20 sinks a leaf.
set clock_gate_reach 60   ;# um

# Macro clock pins and the buffer that each macro gets at them (flow/lib/cts.tcl).
set macro_clock_pins   {clk rclk wclk}
set macro_clock_buffer BUFx4_ASAP7_75t_SL

# ---------------------------------------------------------------- repair

# Hold at FF: 8 ps above the 8 ps uncertainty keeps the routed design clear
# of the detailed wires' shift; with 5 ps, six scan inputs missed by up to
# 2.7 ps once routed (placed design of 48bab71).
set hold_margin   8   ;# ps
set setup_margin  0   ;# ps
# Hold repair uses the kit's hold buffers alone, which the platform's *xp*
# bars: HB4xp67_R delays 34 ps at FF and a light load in 0.378 um of row,
# BUFx2_R 13 ps in 0.270 um. With BUFx2 and BUFx4 the routed design had
# 8.95% of its cell area in hold buffers (placed design of 48bab71).
set hold_cells {HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Cap on the hold buffers that repair adds, as a share of the cells
# (percent); repair only warns there, and the clock report judges the area.
set hold_buffer_percent 15

# ---------------------------------------------------------------- names

# Instance names that the tree builder and hold repair give their cells, by
# which reports count them.
set clock_buffer_pattern clkbuf*
set hold_buffer_pattern  hold*

