# Fan-in cone of one register's D pin in a synthesized netlist, cut at
# register outputs and ports, written as Tcl lists for the ECO script.
#
#   DMT_IN        the synthesized netlist
#   DMT_REGISTER  the register, by its RTL name (mapping suffix left off)
#   DMT_CONE      file to write

source [file dirname [info script]]/../../flow/lib/open.tcl

set block [ord::get_db_block]

# A register's RTL name: the instance name without escapes and without the
# suffix that mapping gives a flop ($_DFF_P_, $_SDFF_PP0_ and the like).
proc register_name {inst} {
    regsub {\$_[A-Z0-9_]+$} [string map {\\ {}} [$inst getName]] {} name
    return $name
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

# Flops, latches and clock gates: cells that a clock pin makes sequential.
proc is_register {master} {
    expr {[$master isSequential] || [$master findMTerm CLK] ne "NULL"}
}

set register ""
foreach inst [$block getInsts] {
    if {[is_register [$inst getMaster]] && [register_name $inst] eq $::env(DMT_REGISTER)} {
        if {$register ne ""} {
            error "cone: two registers are named $::env(DMT_REGISTER)"
        }
        set register $inst
    }
}
if {$register eq ""} {
    error "cone: no register $::env(DMT_REGISTER) in $stage_in"
}
set output [[$register findITerm D] getNet]

# ---------------------------------------------------------------- walk

# Back from D through every gate to the nets that a register, a macro or a
# port drives. Each net is visited once.
set cells  [dict create]
set leaves {}
set visited [dict create]
set queue [list $output]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1

    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        set ports [$net getBTerms]
        if {[llength $ports] != 1} {
            error "cone: net [plain [$net getName]] has no driver"
        }
        lappend leaves [list [plain [$net getName]] port [plain [[lindex $ports 0] getName]]]
        continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_register $master] || [$master isBlock]} {
        lappend leaves [list [plain [$net getName]] register [register_name $inst] [[$driver getMTerm] getName]]
        continue
    }
    dict set cells [$inst getName] $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
        }
    }
}

# Each cell with the pins that lie on the cone's nets; an output that the
# cone does not use stays open in the copy.
set cone_cells {}
set masters [dict create]
dict for {name inst} $cells {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![dict exists $visited [$net getName]]} continue
        lappend pins [[$iterm getMTerm] getName] [plain [$net getName]]
    }
    set master [[$inst getMaster] getName]
    lappend cone_cells [list [plain $name] $master $pins]
    dict incr masters $master
}

# ---------------------------------------------------------------- write

set file [open $::env(DMT_CONE) w]
puts $file [list set cone_register $::env(DMT_REGISTER)]
puts $file [list set cone_output [plain [$output getName]]]
puts $file [list set cone_cells $cone_cells]
puts $file [list set cone_leaves $leaves]
close $file

dict for {master count} $masters {
    puts [format "cone: %4d %s" $count $master]
}
foreach leaf $leaves {
    puts "cone leaf: [lrange $leaf 1 end]"
}
stage_figure cone_cells [llength $cone_cells] count
stage_figure cone_leaves [llength $leaves] count
