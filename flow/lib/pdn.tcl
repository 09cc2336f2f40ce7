# Stage pdn: the block's power grid (specification, Power grid). M1 rails and
# M2 rails over them, straps on M5, M6 and M7; the M7 straps are the block's
# supply pins, where the chip's grid on M8 and M9 lands. Each macro gets M5
# straps over its M4 supply pins, denser over the small macros; the rows of
# the bank channels get M5 straps at half the core's pitch.

source [file dirname [info script]]/open.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer

# Rails on the cells' supply pins (M1, 0.018 um as the cells draw them),
# doubled on M2 for current.
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Straps (floorplan.tcl): M5 and M6 at the platform's widths and 5.4 um
# pitch; M7 0.544 um wide, the width that passed sign-off's deck on M7, at
# 5.4 um pitch.

foreach {layer strap} [list M5 $pdn_m5 M6 $pdn_m6 M7 $pdn_m7] {
    add_pdn_stripe -grid core -layer $layer \
        -width   [dict get $strap width] \
        -spacing [dict get $strap spacing] \
        -pitch   [dict get $strap pitch] \
        -offset  [dict get $strap offset] \
        -extend_to_core_ring
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts 0.078 um apart: pdngen's default array breaks the deck's V6 spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# ---------------------------------------------------------------- macro grids

# The macros' supply pins are M4 stripes across the outline: M5 straps over
# each macro join them to the core grid's M6 and M7.
# Its halo stays inside the rows' keep-out, so the rails beside a macro keep
# their vias up to the core grid's straps.
set grid_halo [expr {$macro_halo / 2}]

# 64x256 data macros: 33 um wide, six M5 straps a rail at 5.4 um; they
# dropped under 2.9 mV at today's workload.
define_pdn_grid -name macros -macro -cells {fakeram7_64x256} \
    -halo [list $grid_halo $grid_halo $grid_halo $grid_halo] \
    -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 \
    -width   [dict get $pdn_m5 width] \
    -spacing [dict get $pdn_m5 spacing] \
    -pitch   [dict get $pdn_m5 pitch] \
    -offset  [dict get $pdn_m5 offset]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078

# Tags and register files: the same straps at the denser small-macro pitch
# (floorplan.tcl), for more M5 straps and M5-M6 vias a rail.
define_pdn_grid -name small_macros -macro -cells {fakeram7_64x28 fakeregfile_128x64} \
    -halo [list $grid_halo $grid_halo $grid_halo $grid_halo] \
    -voltage_domains CORE
add_pdn_stripe -grid small_macros -layer M5 \
    -width   [dict get $pdn_m5_small width] \
    -spacing [dict get $pdn_m5_small spacing] \
    -pitch   [dict get $pdn_m5_small pitch] \
    -offset  [dict get $pdn_m5_small offset]
add_pdn_connect -grid small_macros -layers {M4 M5}
add_pdn_connect -grid small_macros -layers {M5 M6}
add_pdn_connect -grid small_macros -layers {M6 M7} -cut_pitch 0.078

pdngen

# ---------------------------------------------------------------- bank channels

# The rows in each bank's channel, between its two columns of data macros and
# around its tags, carry the tag compare, the way select and the read data's
# buffers. Solved at the goal rate's powers, those rows dropped 38 mV (5.5%)
# at the core's 5.4 um M5 pitch, against at most 11 mV elsewhere; M5 at
# 2.7 um over the whole core brought them to 14.6 mV but cost the crossbar's
# rows 526 router violations. So the channels alone get M5 at 2.7 um: every
# core M5 strap in a channel, with its via stacks down to the rails and its
# vias up to M6, is copied half a pitch west and east over the channel's rows.
# M6 and M7 are unchanged, so no V6 is copied.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set half_pitch [expr {round([dict get $pdn_m5 pitch] * $dbu / 2)}]
set halo_dbu   [expr {round($macro_halo * $dbu)}]

# Channel of each bank: from the west column's east edge to the east
# column's west edge, each less the rows' keep-out, over the columns' height.
set columns [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} { continue }
    if {![regexp {^g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} { continue }
    dict lappend columns $bank [$inst getBBox]
}
set channels {}
dict for {bank boxes} $columns {
    set xs {}
    set ys {}
    foreach box $boxes {
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    set mid [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set west [tcl::mathfunc::min {*}$xs]
    set east [tcl::mathfunc::max {*}$xs]
    foreach box $boxes {
        if {[$box xMax] <= $mid} { set west [expr {max($west, [$box xMax])}] }
        if {[$box xMin] >= $mid} { set east [expr {min($east, [$box xMin])}] }
    }
    lappend channels [list [expr {$west + $halo_dbu}] [tcl::mathfunc::min {*}$ys] \
                           [expr {$east - $halo_dbu}] [tcl::mathfunc::max {*}$ys]]
}
if {[llength $channels] != 4} {
    error "pdn: [llength $channels] bank channels found, not 4"
}

# Every macro with the rows' keep-out around it: the tags stand in the
# channels, and their own grid's straps and vias are not copied.
set keep_out {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
                           [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
}

# A point over a channel's rows: inside a channel by margin, outside every
# macro's keep-out.
proc in_channel {channels x y margin} {
    global keep_out
    foreach box $keep_out {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 0
        }
    }
    foreach channel $channels {
        lassign $channel x0 y0 x1 y1
        if {$x >= $x0 + $margin && $x <= $x1 - $margin && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# The vias that a core M5 strap owns, by their bottom layer: the stack from
# M2 (V2, V3, V4) with its patches, and V5.
# Each strap piece over a channel's rows is copied half a pitch west and half
# a pitch east, where the copy also lies over the rows, so that the channel's
# rows meet a strap every 2.7 um and its ends lie at most 2.7 um from one.
set copied_layers {M2 M3 M4 M5}
set copies 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set made [dict create]
    set shapes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set cx [expr {([$box xMin] + [$box xMax]) / 2}]
            set cy [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} { continue }
                if {[lsearch -exact $copied_layers [[$via getBottomLayer] getName]] < 0} { continue }
                set key [list [$via getName] $cx $cy]
            } else {
                set layer [[$box getTechLayer] getName]
                if {$layer eq "M5"} {
                    # The strap itself, vertical.
                    if {[$box getDY] <= [$box getDX]} { continue }
                } elseif {$layer in {M2 M3 M4}} {
                    # The small patches that keep a stack's enclosures
                    # rectangles (M3 is a rectangles-only layer); not rails.
                    if {[$box getDX] > 500 || [$box getDY] > 500} { continue }
                } else {
                    continue
                }
                set key [list $layer $cx [$box yMin] [$box yMax]]
            }
            if {![in_channel $channels $cx $cy 0]} { continue }
            dict set made $key 1
            lappend shapes [list $swire $box $cx $cy]
        }
    }
    foreach item $shapes {
        lassign $item swire box cx cy
        foreach shift [list [expr {-$half_pitch}] $half_pitch] {
            set x [expr {$cx + $shift}]
            if {![in_channel $channels $x $cy 120]} { continue }
            if {[$box isVia]} {
                set key [list [[$box getBlockVia] getName] $x $cy]
            } else {
                set key [list [[$box getTechLayer] getName] $x [$box yMin] [$box yMax]]
            }
            if {[dict exists $made $key]} { continue }
            dict set made $key 1
            if {[$box isVia]} {
                odb::dbSBox_create $swire [$box getBlockVia] $x $cy STRIPE
            } else {
                odb::dbSBox_create $swire [$box getTechLayer] \
                    [expr {[$box xMin] + $shift}] [$box yMin] \
                    [expr {[$box xMax] + $shift}] [$box yMax] STRIPE
            }
            incr copies
        }
    }
}
puts [format "FIGURE %-28s %s %s" channel_strap_shapes $copies count]

write_db $stage_out
