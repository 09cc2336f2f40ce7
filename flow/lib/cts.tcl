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

# ---------------------------------------------------------------- clock gates at their sinks

# Placement puts a clock gate by its enable logic, and a pipeline stage's gate
# clocks registers that lie along the whole data path: on the layout of
# 16b3362 the lane's stage-2 gate clocked flops from x = 66 to 300 um, and the
# builder ran its branches from the tap out to the gate and back, so that they
# came 406 ps after the port at SS. A gate whose sinks spread wider than
# clock_gate_reach is cloned: its sinks are cut in two across their wider
# side, the far half moves to a copy of the gate on the same clock, enable
# and test enable, and each copy stands at its sinks' centroid. Gates whose
# sinks include a gate (the setup unit's pipeline gate) are left whole.
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$clock_gate_reach * $dbu}]

proc gate_sinks {inst} {
    set out [$inst findITerm GCLK]
    set sinks {}
    foreach iterm [[$out getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $iterm $x $y]
        }
    }
    return $sinks
}

proc place_at_centroid {inst sinks} {
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    $inst setLocation [expr {round($sum_x / [llength $sinks])}] [expr {round($sum_y / [llength $sinks])}]
    $inst setPlacementStatus PLACED
}

set gates {}
foreach inst [$block getInsts] {
    if {![string match {ICG*} [[$inst getMaster] getName]]} continue
    set out [$inst findITerm GCLK]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
    set nested 0
    foreach sink [gate_sinks $inst] {
        if {[string match {ICG*} [[[[lindex $sink 0] getInst] getMaster] getName]]} {
            set nested 1
        }
    }
    if {!$nested} {
        lappend gates $inst
    }
}

set gates_split {}
set clones 0
while {[llength $gates]} {
    set inst [lindex $gates 0]
    set gates [lrange $gates 1 end]
    set sinks [gate_sinks $inst]
    if {[llength $sinks] == 0} continue
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($span_x, $span_y) <= $reach || [llength $sinks] < 4} {
        place_at_centroid $inst $sinks
        continue
    }

    # the far half by the wider side goes to the copy
    set axis [expr {$span_x >= $span_y ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    set near [lrange $sorted 0 [expr {$half - 1}]]
    set far  [lrange $sorted $half end]
    set name "[$inst getName]_clone_$clones"
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    set copy_net [odb::dbNet_create $block "${name}_gclk"]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "GCLK"} {
            [$copy findITerm GCLK] connect $copy_net
        } elseif {[$iterm getNet] ne "NULL" && [$iterm getNet] ne ""} {
            # the scan enable tree's nets are kept from repair (dont_touch)
            set net [$iterm getNet]
            set kept [$net isDoNotTouch]
            $net setDoNotTouch 0
            [$copy findITerm $pin] connect $net
            $net setDoNotTouch $kept
        }
    }
    foreach sink $far {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $copy_net
    }
    incr clones
    place_at_centroid $inst $near
    place_at_centroid $copy $far
    lappend gates $inst $copy
    if {[lsearch -exact $gates_split [$inst getName]] < 0} {
        lappend gates_split [$inst getName]
    }
}
detailed_placement
stage_figure clock_gates_cloned [llength $gates_split] count
stage_figure clock_gate_clones $clones count

# Each copy took its gate's test enable net, a leaf net of the scan_en tree
# by the gate's old place (scan_stitch.tcl), which then ran to copies up to
# the die's width apart: 529.6 ps of slew at a stage gate's SE on the layout
# of 7fb306e, against 320. Every gate that was cut and every copy takes the
# leaf net whose buffer stands nearest to it.
set enable_leaves {}
for {set index 0} {1} {incr index} {
    set leaf [$block findInst scan_en_tree_0_$index]
    if {$leaf eq "NULL" || $leaf eq ""} break
    lassign [$leaf getLocation] x y
    lappend enable_leaves [list $x $y [[$leaf findITerm Y] getNet]]
}
if {![llength $enable_leaves]} {
    error "cts: no leaf buffer of the scan_en tree (scan_en_tree_0_N)"
}
set moved_enables 0
foreach inst [$block getInsts] {
    if {![string match {ICG*} [[$inst getMaster] getName]]} continue
    if {[lsearch -exact $gates_split [$inst getName]] < 0 && ![string match {*_clone_*} [$inst getName]]} continue
    set enable [$inst findITerm SE]
    set old_net [$enable getNet]
    if {$old_net eq "NULL" || $old_net eq ""} continue
    if {![string match {scan_en_tree_0_*_out} [$old_net getName]]} continue
    lassign [$inst getLocation] gate_x gate_y
    set best ""
    set best_distance ""
    foreach leaf $enable_leaves {
        lassign $leaf x y net
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq $old_net} continue
    set old_kept [$old_net isDoNotTouch]
    set new_kept [$best isDoNotTouch]
    set inst_kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $old_net setDoNotTouch 0
    $best setDoNotTouch 0
    $enable disconnect
    $enable connect $best
    $old_net setDoNotTouch $old_kept
    $best setDoNotTouch $new_kept
    $inst setDoNotTouch $inst_kept
    incr moved_enables
}
stage_figure clock_gate_enables_moved $moved_enables count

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
