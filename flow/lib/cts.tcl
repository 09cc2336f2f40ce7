# Stage cts: the clock trees of clk and rclk by the kit's tree builder, the
# SRAM clock pins hung on the register tree, the scan chains reordered on the
# tree, then setup repair at SS and hold repair at FF with the port budgets on
# the built tree (flow/dmt/clock.tcl).

source [file dirname [info script]]/open_corners.tcl

set block [ord::get_db_block]

# ---------------------------------------------------------------- logic guides off

# The units' logic guides (regions stage) have served placement. Kept, they
# bar every cell outside their groups: the tree's buffers for a bank's flops
# and the bank macros' clock buffers stood outside the bank, up to 77 um
# from their sinks, and the bank's flops came 100 ps late.
set guides 0
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
    incr guides
}
stage_figure logic_guides_removed $guides count

# ---------------------------------------------------------------- macro pins

# The tree builder would put the macros on a tree of their own, clocked far
# from the flops. Each macro's clock pins get a buffer of their own at the
# pin instead: the buffer's input is a gate of the register tree, which the
# builder balances against the flops, so that SRAMs and flops share one
# skew budget.
set dbu [$block getDbUnitsPerMicron]
set macro_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set loads {}
    set sum_x 0
    set sum_y 0
    foreach pin $macro_clock_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq ""} continue
        lappend loads "[$inst getName]/$pin"
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    if {![llength $loads]} continue
    # Beside the macro's pin edge, past its keep-out.
    set box [$inst getBBox]
    set x [expr {double($sum_x) / [llength $loads]}]
    set y [expr {double($sum_y) / [llength $loads] / $dbu}]
    set reach [expr {$macro_halo + 1.0}]
    if {$x - [$box xMin] < [$box xMax] - $x} {
        set x [expr {[$box xMin] / double($dbu) - $reach}]
    } else {
        set x [expr {[$box xMax] / double($dbu) + $reach}]
    }
    set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins $loads \
        -location [list $x $y] -buffer_name macro_clock -net_name macro_clock]
    incr macro_buffers
}
stage_figure macro_clock_buffers $macro_buffers count
detailed_placement

# ---------------------------------------------------------------- tree

set tree_options [list \
    -root_buf                     $clock_root_buffer \
    -buf_list                     $clock_buffers \
    -sink_clustering_size         $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -max_slew                     $clock_max_slew \
    -max_skew                     $clock_tree_skew \
    -apply_ndr                    $clock_ndr_levels]
if {!$clock_tree_timing} {
    lappend tree_options -no_timing
}
# The builder keeps a designed trunk (dont_touch) and builds below its taps,
# clock gates' branches balanced with the rest. With clock_tree_nets taps it
# builds on the tap nets and the nets behind the clock gates and macro clock
# buffers on them, listed, in place of the port (flow/dmt/clock.tcl).
if {$clock_trunk} {
    source [file dirname [info script]]/trunk.tcl
    if {$clock_tree_nets eq "taps"} {
        set listed {}
        # rclk has no trunk: its tree starts at its port.
        set pending [concat $tap_nets [list [[$block findBTerm rclk] getNet]]]
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            lappend listed [$net getName]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set master [[$iterm getInst] getMaster]
                if {![string match {ICG*} [$master getName]] && ![string match {BUF*} [$master getName]]} continue
                foreach out [[$iterm getInst] getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [$out getNet] ne ""} {
                        lappend pending [$out getNet]
                    }
                }
            }
        }
        stage_figure clock_tree_nets_listed [llength $listed] count
        lappend tree_options -clk_nets $listed
    }
}
clock_tree_synthesis {*}$tree_options

# ---------------------------------------------------------------- legal places

detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------- budgets on the tree

# Port budgets count from the mean arrival at the registers (flow/dmt.sdc):
# with the tree built the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# ---------------------------------------------------------------- scan order on the tree

# The chains stitched by place join flops under different clock gates, whose
# clocks differ by some 17 ps at FF; hold repair padded those links. Each
# chain is reordered by clock leaf and latency on the tree as built, before
# repair sees it (scan_reorder.tcl).
source [file dirname [info script]]/scan_reorder.tcl
estimate_parasitics -placement

stage_figure tree_setup_slack_ss_ps [corner_slack ss max] ps
stage_figure tree_hold_slack_ff_ps  [corner_slack ff min] ps

# ---------------------------------------------------------------- repair

# Setup at SS first, then hold at FF with the fakeram inputs' 50 ps.
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] 1
}
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ---------------------------------------------------------------- reports

source [file dirname [info script]]/stage_reports.tcl

write_db $stage_out
