# Stage scan_swap: every plain flip-flop becomes its scan twin (setup.tcl,
# scan_twins), under its own name, so that registers still pair with the RTL.
#
# Both hold the complement of D (DFFHQN and SDFH with SE = 0: QN = not D, by
# the kit's Liberty), so the twin takes D, CLK and QN as they were. SE and SI
# stay open until the chains are stitched after the first global placement.
#
# A flop with an asynchronous set or reset (DFFASRHQN, the reset
# synchronisers' four flops) has no twin in the kit and stays as it is here:
# the stitch puts a scan mux in front of its D (scan_stitch.tcl).

source [file dirname [info script]]/open.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set twins [dict create {*}$scan_twins]
set swapped   0
set no_twin   {}

# The flops of the netlist; the list is taken first, as swaps add and remove.
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF[A-Z]*x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> base vt]} {
        if {[dict exists $twins $base]} {
            lappend flops $inst
        } else {
            lappend no_twin [$inst getName]
        }
    }
}

foreach inst $flops {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    regexp {^(DFF[A-Z]*x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> base vt
    set twin [$db findMaster "[dict get $twins $base]_$vt"]

    set clock_net  [[$inst findITerm CLK] getNet]
    set data_net   [[$inst findITerm D] getNet]
    set output_net [[$inst findITerm QN] getNet]
    set group      [$inst getGroup]

    # The twin takes the flop's name and its logic guide; the flop goes.
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    if {$group ne "NULL" && $group ne ""} {
        $group addInst $scan
    }
    [$scan findITerm CLK] connect $clock_net
    if {$output_net ne "NULL" && $output_net ne ""} {
        [$scan findITerm QN] connect $output_net
    }

    [$scan findITerm D] connect $data_net
    incr swapped
}

global_connect

stage_figure scan_flops_swapped $swapped count
stage_figure flops_without_twin [llength $no_twin] count
foreach name $no_twin {
    puts "no scan twin, scan mux at the stitch: $name"
}

write_db $stage_out
