# Stage macros: each macro of the block's plan is found by its master and
# instance-name pattern, and placed, oriented and fixed by script.

source [file dirname [info script]]/open.tcl

set block [ord::get_db_block]

# Instances of one master whose names match a pattern, grouped by the
# pattern's first group (the unit's index), each group in name order.
proc macro_groups {block master pattern} {
    set groups [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        # The database escapes the brackets of flattened names.
        set name [$inst getName]
        set plain [string map {\\ ""} $name]
        if {[regexp -- $pattern $plain -> index]} {
            dict lappend groups $index $name
        }
    }
    foreach index [dict keys $groups] {
        dict set groups $index [lsort [dict get $groups $index]]
    }
    return $groups
}

set placed 0
foreach entry $macro_plan {
    lassign $entry pattern master origin_proc slots
    set groups [macro_groups $block $master $pattern]
    foreach index [lsort -integer [dict keys $groups]] {
        set names [dict get $groups $index]
        if {[llength $names] != [llength $slots]} {
            error "macros: unit $index has [llength $names] $master, the plan has [llength $slots] places"
        }
        lassign [$origin_proc $index] x0 y0
        foreach name $names slot $slots {
            lassign $slot dx dy orientation
            set x [expr {$x0 + $dx}]
            set y [expr {$y0 + $dy}]
            place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
            incr placed
            puts [format "macro %-48s %-20s %9.3f %9.3f %s" $name $master $x $y $orientation]
        }
    }
}

# Every macro of the netlist has a place in the plan.
set unplaced {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"
        && [$inst getPlacementStatus] ne "LOCKED"} {
        lappend unplaced [$inst getName]
    }
}
if {[llength $unplaced]} {
    error "macros: no place in the plan for [join $unplaced {, }]"
}
stage_figure macros_placed $placed count

write_db $stage_out
