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

# Designed trunk (flow/lib/trunk.tcl): off. Latency and skew at SS after the
# tree, over flop and SRAM clock pins (placed design of 48bab71, estimated):
#   builder's own tree from the port                 322 to 364 ps, 42 ps
#   trunk, buffers 60 um apart, four taps            371 to 426 ps, 55 ps
#   trunk, buffers 150 um apart, four taps           306 to 374 ps, 68 ps
#   trunk with the builder below the taps and the    316 to 672 ps, 357 ps
#   1,063 clock gates' nets alone (-clk_nets)
set clock_trunk        0
set clock_trunk_buffer BUFx24_ASAP7_75t_SL
set clock_trunk_step   60.0    ;# um between trunk buffers
set clock_trunk_layers M6-M7   ;# the trunk's layers (specification, Clock tree)

# Sinks a leaf buffer drives, and how far apart they may stand: 20 clock
# pins of about 0.6 fF and their wire keep the leaf slew low at SS.
set clock_cluster_size     20
set clock_cluster_diameter 40   ;# um

# Clock slew aim at the register pins, in ps; sign-off holds clock-pin slew
# to 60 ps at the typical corner, which is about 90 ps at SS.
set clock_max_slew 80

# The tree's skew limit, the builder's reserve for routing included. At the
# 60 ps target the routed design had 67 ps at SS (placed design of 48bab71):
# the tree gets 40.
set clock_tree_skew 40   ;# ps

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

