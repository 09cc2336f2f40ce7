# Stage scan_swap: every plain flip-flop becomes its scan twin (setup.tcl,
# scan_twins), under its own name, so that registers still pair with the RTL.
#
# The plain flops hold the complement (DFFHQN: QN = not D) and the scan flops
# the value (SDFH: QN = D when SE = 0). Each swap therefore takes the D input
# in the other polarity: where an inverter drives D, the scan flop reads that
# inverter's input, and the inverter goes once nothing else reads it; where
# D is the only load of a gate with a twin of the other polarity
# (setup.tcl, polarity_twins), the gate becomes its twin; elsewhere an
# inverter is put before D. SE and SI stay open until the chains
# are stitched after the first global placement.

source [file dirname [info script]]/open.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set twins [dict create {*}$scan_twins]
set gate_twins [dict create {*}$polarity_twins]

# The output iterm that drives a net, or empty.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_inverter {inst} {
    string match {INV*} [[$inst getMaster] getName]
}

# The twin master of a gate of the other polarity, or empty.
proc polarity_twin {db gate_twins inst} {
    if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> base vt]} {
        return ""
    }
    if {![dict exists $gate_twins $base]} {
        return ""
    }
    set twin [$db findMaster "[dict get $gate_twins $base]_$vt"]
    if {$twin eq "NULL"} {
        return ""
    }
    return $twin
}

set swapped   0
set reused    0
set turned    0
set inverted  0
set no_twin   {}
set counter   0
set drivers_touched {}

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

    # The twin takes the flop's name and its logic guide; the flop goes. The
    # inverters join no guide: repair may share them with logic elsewhere.
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    if {$group ne "NULL" && $group ne ""} {
        $group addInst $scan
    }
    [$scan findITerm CLK] connect $clock_net
    if {$output_net ne "NULL" && $output_net ne ""} {
        [$scan findITerm QN] connect $output_net
    }

    # D in the other polarity.
    set driver [net_driver $data_net]
    if {$driver ne "" && [is_inverter [$driver getInst]]} {
        set inverter [$driver getInst]
        [$scan findITerm D] connect [[$inverter findITerm A] getNet]
        dict set drivers_touched [$inverter getName] $data_net
        incr reused
    } elseif {$driver ne "" && [llength [$data_net getITerms]] == 1 && [llength [$data_net getBTerms]] == 0
              && [polarity_twin $db $gate_twins [$driver getInst]] ne ""} {
        [$driver getInst] swapMaster [polarity_twin $db $gate_twins [$driver getInst]]
        [$scan findITerm D] connect $data_net
        incr turned
    } else {
        set inverter [odb::dbInst_create $block [$db findMaster $inverter_master] "scan_invert_$counter"]
        set inverted_net [odb::dbNet_create $block "scan_invert_$counter"]
        [$inverter findITerm A] connect $data_net
        [$inverter findITerm Y] connect $inverted_net
        [$scan findITerm D] connect $inverted_net
        incr counter
        incr inverted
    }
    incr swapped
}

# Inverters whose every reader was a swapped flop now drive nothing.
set removed 0
foreach {inverter_name net} $drivers_touched {
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy [$block findInst $inverter_name]
        odb::dbNet_destroy $net
        incr removed
    }
}

global_connect

stage_figure scan_flops_swapped $swapped count
stage_figure d_from_inverter_input $reused count
stage_figure inverters_removed $removed count
stage_figure gates_turned $turned count
stage_figure inverters_added $inverted count
stage_figure flops_without_twin [llength $no_twin] count
foreach name $no_twin {
    puts "no scan twin, left out of the chains: $name"
}

write_db $stage_out
