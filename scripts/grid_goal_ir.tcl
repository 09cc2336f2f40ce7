# Static IR drop of the routed grid at a set of instance powers (specification,
# Power grid). Sign-off's ir check solves the grid at the power of a bench run;
# no bench run reaches the goal rate, so this solve takes each instance's power
# from a table instead (scripts/grid_power.py --inst-power): the run's own
# powers (now.tsv), which must give sign-off's drop, and the goal rate's
# (goal.tsv). It is an estimate beside the ir check, not a sign-off.
#
#   DMT_BLOCK, DMT_IN (the final .odb), DMT_OUT, DMT_REPORTS, DMT_SDC  as for a stage
#   DMT_POWER   instance power table: name, tab, watts
#   DMT_TAG     name of the case in the output lines (now, goal)
#
# Prints 'FIGURE <tag>_<net>_drop_mv' and '_pct' for VDD and VSS; stops on a
# table line that it cannot read, on a name that the layout lacks, and on a
# voltage file without a pin.

source [file dirname [info script]]/../flow/lib/open.tcl

set power_table $::env(DMT_POWER)
set tag         $::env(DMT_TAG)

# The supply of sign-off's IR check: the typical corner's 0.7 V.
set supply_v 0.7

# Instances by name without the escapes that the database keeps, since the
# power table's names come from the power tool without them.
set block [ord::get_db_block]
set by_name [dict create]
foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] [$inst getName]
}

# Layer resistances from the platform's RC script (the kit's values, which
# sign-off's ir check takes too): a wire's kohm a micron times the layer's
# minimum width gives ohms a square; a cut's kohm gives ohms a cut. The
# technology LEF states none, and set_layer_rc alone reaches only the timer.
set tech [ord::get_db_tech]
set rc [open $rc_tcl]
while {[gets $rc line] >= 0} {
    if {[regexp {^set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohm_um]} {
        set layer [$tech findLayer $name]
        set width_um [expr {[$layer getWidth] / double([$tech getDbUnitsPerMicron])}]
        $layer setResistance [expr {$kohm_um * 1e3 * $width_um}]
        puts [format "grid_goal_ir: %s %.3f ohm a square" $name [expr {$kohm_um * 1e3 * $width_um}]]
    } elseif {[regexp {^set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohm]} {
        set layer [$tech findLayer $name]
        if {$layer ne "NULL" && $layer ne ""} {
            $layer setResistance [expr {$kohm * 1e3}]
            puts [format "grid_goal_ir: %s %.1f ohm a cut" $name [expr {$kohm * 1e3}]]
        }
    }
}
close $rc

set count 0
set total_w 0.0
set table [open $power_table]
while {[gets $table line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] != 2 || ![string is double -strict [lindex $fields 1]]} {
        puts "grid_goal_ir: $power_table: a line that is not a name and a power: $line"
        exit 1
    }
    lassign $fields name watts
    if {![dict exists $by_name $name]} {
        puts "grid_goal_ir: $power_table: $name is not in the layout"
        exit 1
    }
    set_pdnsim_inst_power -inst [dict get $by_name $name] -power $watts
    set total_w [expr {$total_w + $watts}]
    incr count
}
close $table
puts [format "grid_goal_ir: %d instance powers, %.2f mW" $count [expr {$total_w * 1e3}]]

# Every other instance (fill, taps, and cells that drew nothing in the run)
# draws nothing here either, rather than what the slow corner would give it.
set listed [dict create]
set table [open $power_table]
while {[gets $table line] >= 0} {
    dict set listed [lindex [split $line "\t"] 0] 1
}
close $table
dict for {plain name} $by_name {
    if {![dict exists $listed $plain]} {
        set_pdnsim_inst_power -inst $name -power 0.0
    }
}

foreach {net level} {VDD 0.7 VSS 0.0} {
    set_pdnsim_net_voltage -net $net -voltage $level
    # The block is fed over its M7 straps, its supply pins, along their whole
    # length, as sign-off's ir check feeds it.
    set voltages [file join $reports ${tag}_${net}.voltage.csv]
    analyze_power_grid -net $net -source_type FULL -voltage_file $voltages
    # Worst drop over the instance pins of the voltage file.
    set file [open $voltages]
    gets $file header
    set worst -1.0
    set where ""
    while {[gets $file line] >= 0} {
        set fields [split $line ","]
        set volts [lindex $fields end]
        if {![string is double -strict $volts]} {
            puts "grid_goal_ir: $voltages: a line without a voltage: $line"
            exit 1
        }
        set drop [expr {abs($volts - $level)}]
        if {$drop > $worst} {
            set worst $drop
            set where [lrange $fields 0 end-1]
        }
    }
    close $file
    if {$worst < 0.0} {
        puts "grid_goal_ir: $voltages holds no pin"
        exit 1
    }
    puts "grid_goal_ir: $net worst at $where"
    puts [format "FIGURE %s_%s_drop_mv %.2f" $tag $net [expr {$worst * 1e3}]]
    puts [format "FIGURE %s_%s_drop_pct %.3f" $tag $net [expr {100.0 * $worst / $supply_v}]]
}
