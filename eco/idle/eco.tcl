# Change 1.1 as an ECO on release 1.0's routed database: u_regs.status_idle
# takes the next value of the patched RTL, and nothing else changes.
#
#   DMT_IN              1.0's routed database (6_1_final.odb)
#   DMT_OUT             the ECO's database, beside its DEF, netlist, SPEF, GDS
#   DMT_REPORTS         the ECO's reports
#   DMT_IDLE            the change's build folder
#   DMT_IDLE_RTL_FILES  the patched RTL, packages first
#   DMT_CONE_RTL_FILES  the same with eco/idle/cone.patch, for the cone alone
#   DMT_CONE_SDC        the block's constraints with eco/idle/cone.sdc
#   DMT_START_DEF       1.0's DEF, DMT_START_SPEF its SPEF
#   DMT_SYNTHESIS       the synthesis command (tools/tools.mk)
#   DMT_ROUTER          the router on a script
#   DMT_SYNTH_NOTES     the synthesis log's notes to print
#   DMT_SYNTH_DROPPED   its message on a constraint that it drops

set script_dir [file dirname [info script]]
set idle_dir   $::env(DMT_IDLE)
set synth_dir  $idle_dir/synth
set route_dir  $idle_dir/route
set log_dir    $idle_dir/logs
set final_dir  [file dirname $::env(DMT_OUT)]
set synthesis  $::env(DMT_SYNTHESIS)
set router     $::env(DMT_ROUTER)
file delete -force $route_dir $::env(DMT_REPORTS)
file mkdir $synth_dir $route_dir $log_dir $final_dir $::env(DMT_REPORTS)

# ---------------------------------------------------------------- synthesis

# The flow's own synthesis script on the patched copy; the netlist is
# sign-off's files.synth of the change.
proc log_lines {path pattern} {
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[regexp $pattern $line]} {
            puts $line
        }
    }
    close $file
}

exec env "DMT_RTL_FILES=$::env(DMT_IDLE_RTL_FILES)" DMT_OUT=$synth_dir \
    {*}$synthesis tools/synth.tcl >& $log_dir/synth.log
log_lines $log_dir/synth.log $::env(DMT_SYNTH_NOTES)

# The cone comes from a synthesis of its own, with the ingress's terms left
# out (eco/idle/cone.patch) and a shorter delay into status_idle
# (eco/idle/cone.sdc). Synthesis takes every term in at the same depth, and
# put those three at the first levels, 14 to 18 gates and up to 337 um from
# D; here they meet in one gate beside the ingress instead.
set cone_synth_dir $idle_dir/cone_synth
file mkdir $cone_synth_dir
exec env "DMT_RTL_FILES=$::env(DMT_CONE_RTL_FILES)" DMT_OUT=$cone_synth_dir DMT_SDC=$::env(DMT_CONE_SDC) \
    {*}$synthesis tools/synth.tcl >& $log_dir/cone_synth.log
log_lines $log_dir/cone_synth.log "$::env(DMT_SYNTH_NOTES)|$::env(DMT_SYNTH_DROPPED)"
if {![catch {exec grep -q -E $::env(DMT_SYNTH_DROPPED) $log_dir/cone_synth.log}]} {
    error "eco: the cone's synthesis dropped a constraint"
}

# The fan-in cone of status_idle's D pin in that netlist, in a session of
# its own (one design a session).
set cone_file $idle_dir/cone.tcl
exec env DMT_IN=$cone_synth_dir/dmt.v DMT_OUT=$idle_dir/cone.odb DMT_REPORTS=$::env(DMT_REPORTS)/cone \
    DMT_REGISTER=u_regs.status_idle DMT_CONE=$cone_file \
    {*}$router $script_dir/cone.tcl >& $log_dir/cone.log
log_lines $log_dir/cone.log {^(cone|FIGURE)}
source $cone_file

# ---------------------------------------------------------------- start

set ::clock_tree_built 1
source $script_dir/../../flow/lib/open_corners.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc register_name {inst} {
    regsub {\$_[A-Z0-9_]+$} [plain [$inst getName]] {} name
    return $name
}

# Flops, latches and clock gates: cells that a clock pin makes sequential.
proc is_register {master} {
    expr {[$master isSequential] || [$master findMTerm CLK] ne "NULL"}
}

# Every cell of the start but the fillers, with its master and place; the
# start's nets; the cells and nets that are dont_touch of their own.
proc cell_places {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        dict set places [plain [$inst getName]] \
            [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}
set start_places [cell_places $block]
set start_nets [dict create]
set own_touch [dict create]
foreach net [$block getNets] {
    dict set start_nets [plain [$net getName]] 1
    if {[$net isDoNotTouch]} {
        dict set own_touch net:[plain [$net getName]] 1
    }
}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        dict set own_touch inst:[plain [$inst getName]] 1
    }
}

# Worst setup at SS and hold at FF in functional mode, then in shift mode
# with the constraints read again for it; functional mode is read back.
proc mode_slacks {} {
    set slacks [list func [corner_slack ss max] [corner_slack ff min]]
    set ::env(SIGNOFF_MODE) shift
    read_sdc $::sdc_file
    lappend slacks shift [corner_slack ss max] [corner_slack ff min]
    set ::env(SIGNOFF_MODE) func
    read_sdc $::sdc_file
    return $slacks
}

read_spef $::env(DMT_START_SPEF)
set start_slacks [mode_slacks]
puts "start slack (mode, setup SS, hold FF): $start_slacks"

# ---------------------------------------------------------------- cone

# Fillers make way for the new cells; the final step fills again.
remove_fillers
global_route -start_incremental

# Registers of the database by their RTL name; register names match
# between netlist and database, gate and net names do not.
set registers [dict create]
set twice {}
foreach inst [$block getInsts] {
    if {![is_register [$inst getMaster]]} continue
    set name [register_name $inst]
    if {[dict exists $registers $name]} {
        lappend twice $name
    }
    dict set registers $name $inst
}
proc register {name} {
    if {![dict exists $::registers $name] || $name in $::twice} {
        error "eco: no single register $name in the database"
    }
    return [dict get $::registers $name]
}
set target [register $cone_register]

# Leaves: the nets that the matching registers and ports drive here.
set nets [dict create]
foreach leaf $cone_leaves {
    lassign $leaf name kind source pin
    if {$kind eq "port"} {
        set net [[$block findBTerm $source] getNet]
    } else {
        set net [[[register $source] findITerm $pin] getNet]
    }
    if {$net eq "NULL" || $net eq ""} {
        error "eco: leaf $source $pin drives no net in the database"
    }
    dict set nets $name $net
}
set leaf_nets [dict values $nets]

# The cone's own cells and nets, under new names.
set added {}
set net_index 0
foreach cell $cone_cells {
    lassign $cell cell_name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL" || $master eq ""} {
        error "eco: no master $master_name for $cell_name"
    }
    set inst [odb::dbInst_create $block $master u_regs.idle_eco_[llength $added]]
    lappend added $inst
    foreach {pin name} $pins {
        if {![dict exists $nets $name]} {
            dict set nets $name [odb::dbNet_create $block u_regs.idle_eco_net_$net_index]
            incr net_index
        }
        [$inst findITerm $pin] connect [dict get $nets $name]
    }
    puts "eco: added [$inst getName] $master_name for $cell_name"
}

# The ingress's terms. The next value is the cone's AND NOT (busy AND NOT
# rst), with busy = expect_triangle | pair_valid | ray_in_pulse; the cone
# already reads 1 in reset. Busy is a NAND3 of the registers' QN beside
# them, and its one long wire meets the cone in the last two gates.
set ingress_terms {u_ingress.expect_triangle u_ingress.pair_valid u_regs.ray_in_pulse}
set reset_register u_rst_sync_clk.rst_out
foreach leaf $cone_leaves {
    if {[lindex $leaf 2] in $ingress_terms} {
        error "eco: the cone still reads [lindex $leaf 2]"
    }
}
proc new_cell {master_name name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL" || $master eq ""} {
        error "eco: no master $master_name for $name"
    }
    odb::dbInst_create $::block $master $name
}
proc register_net {name pin} {
    set net [[[register $name] findITerm $pin] getNet]
    if {$net eq "NULL" || $net eq ""} {
        error "eco: $name $pin drives no net in the database"
    }
    return $net
}

set ingress_gate [new_cell NAND3x2_ASAP7_75t_R u_regs.idle_eco_ingress]
set busy [odb::dbNet_create $block u_regs.idle_eco_busy_0]
[$ingress_gate findITerm Y] connect $busy

set reset_gate [new_cell NAND2x1_ASAP7_75t_R u_regs.idle_eco_reset]
set quiet [odb::dbNet_create $block u_regs.idle_eco_quiet]
[$reset_gate findITerm B] connect [register_net $reset_register QN]
[$reset_gate findITerm Y] connect $quiet

set last_gate [new_cell AND2x2_ASAP7_75t_R u_regs.idle_eco_last]
set next_net [odb::dbNet_create $block u_regs.idle_eco_next]
[$last_gate findITerm A] connect [dict get $nets $cone_output]
[$last_gate findITerm B] connect $quiet
[$last_gate findITerm Y] connect $next_net
lappend added $reset_gate $last_gate

# The busy gate stands at the median place of its registers.
set xs {}
set ys {}
foreach name $ingress_terms {
    lassign [[register $name] getLocation] x y
    lappend xs $x
    lappend ys $y
}
proc median {values} {
    lindex [lsort -real $values] [expr {[llength $values] / 2}]
}
set gate_x [median $xs]
set gate_y [median $ys]
$ingress_gate setOrient R0
$ingress_gate setLocation $gate_x $gate_y
$ingress_gate setPlacementStatus PLACED
puts [format "eco: far gate %s beside %s at %.1f %.1f um" [$ingress_gate getName] [join $ingress_terms] \
    [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}]]

# A register farther than leaf_reach from the gate feeds it through a buffer
# beside the register, as the cone's far leaves do below: expect_triangle's
# net reaches about 690 enables, and a branch of its own keeps the router
# off that net's wires.
set leaf_reach 50   ;# um, along x and y
set ingress_cells [list $ingress_gate]
foreach name $ingress_terms pin {A B C} {
    set net [register_net $name QN]
    lassign [[register $name] getLocation] x y
    if {abs($x - $gate_x) + abs($y - $gate_y) > $leaf_reach * $dbu} {
        set buffer [new_cell $buffer_master u_regs.idle_eco_ingress_leaf_[llength $ingress_cells]]
        set branch [odb::dbNet_create $block u_regs.idle_eco_ingress_leaf_net_[llength $ingress_cells]]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch
        $buffer setOrient R0
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend ingress_cells $buffer
        puts [format "eco: leaf buffer %s beside %s, %.0f um from the far gate" [$buffer getName] $name \
            [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]]
        set net $branch
    }
    [$ingress_gate findITerm $pin] connect $net
}

# The busy wire takes a repeater every max_wire_length, the flow's rule for
# placement, evenly along the way from the gate to status_idle.
lassign [$target getLocation] target_x target_y
set reach [expr {abs($target_x - $gate_x) + abs($target_y - $gate_y)}]
set repeaters [expr {int(ceil(double($reach) / ($max_wire_length * $dbu))) - 1}]
for {set index 1} {$index <= $repeaters} {incr index} {
    set repeater [new_cell BUFx4_ASAP7_75t_R u_regs.idle_eco_repeater_$index]
    set next [odb::dbNet_create $block u_regs.idle_eco_busy_$index]
    [$repeater findITerm A] connect $busy
    [$repeater findITerm Y] connect $next
    set busy $next
    set fraction [expr {double($index) / ($repeaters + 1)}]
    $repeater setOrient R0
    $repeater setLocation [expr {round($gate_x + $fraction * ($target_x - $gate_x))}] \
        [expr {round($gate_y + $fraction * ($target_y - $gate_y))}]
    $repeater setPlacementStatus PLACED
    lappend ingress_cells $repeater
}
puts [format "eco: busy wire %.0f um from the far gate to status_idle, %d repeaters" \
    [expr {$reach / double($dbu)}] $repeaters]
[$reset_gate findITerm A] connect $busy

# A leaf whose register stands farther than leaf_reach from status_idle
# gets a buffer of its own beside the register: the register's net gains
# one pin close by, and the long wire to the cone is a new net, which
# repair may buffer while every start net is dont_touch.
set leaf_buffers {}
lassign [$target getLocation] target_x target_y
foreach leaf $cone_leaves {
    lassign $leaf name kind source pin
    if {$kind ne "register"} continue
    set register [register $source]
    lassign [$register getLocation] x y
    if {abs($x - $target_x) + abs($y - $target_y) <= $leaf_reach * $dbu} continue
    set net [dict get $nets $name]
    set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] u_regs.idle_eco_leaf_[llength $leaf_buffers]]
    set branch [odb::dbNet_create $block u_regs.idle_eco_leaf_net_[llength $leaf_buffers]]
    foreach iterm [$net getITerms] {
        if {[lsearch -exact $added [$iterm getInst]] >= 0} {
            $iterm disconnect
            $iterm connect $branch
        }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    $buffer setOrient R0
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend leaf_buffers $buffer
    puts [format "eco: leaf buffer %s beside %s, %.0f um from status_idle" [$buffer getName] $source \
        [expr {(abs($x - $target_x) + abs($y - $target_y)) / double($dbu)}]]
}

# The functional D pin takes the cone; the scan input and enable stay.
set data_pin [$target findITerm D]
set old_net [$data_pin getNet]
$data_pin disconnect
$data_pin connect $next_net

# Sweep: every gate of the old cone that has lost every load goes, back
# to the registers. A net that only loses a load keeps its driver and is
# routed again.
proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

set removed {}
set removed_nets {}
set lost_pin_nets [dict create]
set queue [list $old_net]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[loads $net] > 0} {
        dict set lost_pin_nets [plain [$net getName]] [$net getName]
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [is_register [$driver getMaster]] || [[$driver getMaster] isBlock]} continue
    set dead 1
    set inputs {}
    foreach iterm [$driver getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || $other eq ""} continue
        if {[$iterm isOutputSignal] && $other ne $net && [loads $other] > 0} {
            set dead 0
        }
        if {[$iterm isInputSignal]} {
            lappend inputs $other
        }
    }
    if {!$dead} continue
    lappend removed [list [plain [$driver getName]] [[$driver getMaster] getName]]
    lappend removed_nets [plain [$net getName]]
    puts "eco: swept [plain [$driver getName]] [[$driver getMaster] getName]"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend queue {*}$inputs
}
global_connect

stage_figure eco_cells_added [expr {[llength $added] + [llength $leaf_buffers] + [llength $ingress_cells]}] count
stage_figure eco_cells_swept [llength $removed] count
write_db $idle_dir/1_cone.odb

# ---------------------------------------------------------------- placement

# Each cone cell takes the median place of the placed cells on its nets and
# of status_idle itself, over a few passes from status_idle's place: the
# median keeps the cone together near the counters and status_idle, where
# most of its leaves are, and the far leaves' wires go to their buffers.
# The cells are then made legal in free sites among start cells that are
# LOCKED, so that none of them moves.
proc median_place {inst} {
    global target_x target_y
    set xs [list $target_x]
    set ys [list $target_y]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq "" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
            lassign [$other getAvgXY] found x y
            if {$found} {
                lappend xs $x
                lappend ys $y
            }
        }
    }
    list [median $xs] [median $ys]
}

foreach inst $added {
    $inst setOrient R0
    $inst setLocation $target_x $target_y
    $inst setPlacementStatus PLACED
}
for {set pass 0} {$pass < 20} {incr pass} {
    set places [lmap inst $added {median_place $inst}]
    foreach inst $added place $places {
        $inst setLocation {*}$place
    }
}
lappend added {*}$leaf_buffers {*}$ingress_cells

proc lock_start {block} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {![dict exists $::start_places [plain [$inst getName]]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    return $locked
}

proc unlock {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Cells in keep stay where they are, as start cells do.
proc legalize_new_cells {block {keep {}}} {
    set locked [lock_start $block]
    foreach inst $keep {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    unlock $locked
}
legalize_new_cells $block

# Changed nets: every net with a pin on a new cell, and every net that lost
# a pin to the sweep; global routing gives them routes.
proc changed_nets {block} {
    set changed [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        foreach iterm [$net getITerms] {
            if {![dict exists $::start_places [plain [[$iterm getInst] getName]]]} {
                dict set changed [plain [$net getName]] $net
                break
            }
        }
    }
    dict for {name raw} $::lost_pin_nets {
        dict set changed $name [$block findNet $raw]
    }
    return $changed
}

proc unroute {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL" && $wire ne ""} {
            odb::dbWire_destroy $wire
        }
    }
}

# A net that lost a pin to the sweep would keep a dead end, so it loses its
# wires. A leaf net keeps them: routing adds the branch to its new pins, and
# the wires among its start pins, which routed clean in 1.0, stay.
proc lost_pin_nets {block} {
    set nets {}
    dict for {name raw} $::lost_pin_nets {
        lappend nets [$block findNet $raw]
    }
    return $nets
}
unroute [lost_pin_nets $block]
global_route -end_incremental

proc moved_cells {block} {
    set moved {}
    foreach inst [$block getInsts] {
        set name [plain [$inst getName]]
        if {![dict exists $::start_places $name]} continue
        if {[lrange [dict get $::start_places $name] 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
            lappend moved $name
        }
    }
    return $moved
}
set moved [moved_cells $block]
if {[llength $moved]} {
    error "eco: start cells moved: [lrange $moved 0 9]"
}
foreach inst $added {
    lassign [$inst getLocation] x y
    puts [format "eco: placed %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
write_db $idle_dir/2_place.odb

# ---------------------------------------------------------------- timing

# Unchanged nets keep 1.0's extracted parasitics (its SPEF without the
# changed nets); the changed nets get estimates from their global routes.
proc write_held_spef {source target changed} {
    set in [open $source]
    set out [open $target w]
    set skipped [dict create]
    set skip 0
    while {[gets $in line] >= 0} {
        if {[regexp {^(\*[0-9]+) (\S+)$} $line -> index name]} {
            if {[dict exists $changed [string map {\\ {}} $name]]} {
                dict set skipped $index 1
            }
        } elseif {[regexp {^\*D_NET (\S+) } $line -> index]} {
            set skip [expr {[dict exists $skipped $index] || [dict exists $changed [string map {\\ {}} $index]]}]
        }
        if {!$skip} {
            puts $out $line
        } elseif {[string match {\*END*} $line]} {
            set skip 0
        }
    }
    close $in
    close $out
}

proc annotate_parasitics {} {
    global idle_dir block removed_nets
    set skipped [changed_nets $block]
    foreach name $removed_nets {
        dict set skipped $name {}
    }
    write_held_spef $::env(DMT_START_SPEF) $idle_dir/held.spef $skipped
    estimate_parasitics -global_routing
    read_spef $idle_dir/held.spef
    report_parasitic_annotation
}
annotate_parasitics
stage_figure eco_setup_slack_ss_placed_ps [corner_slack ss max] ps
stage_figure eco_hold_slack_ff_placed_ps  [corner_slack ff min] ps

# Repair reaches the new cells and nets alone: every start cell and every
# start net is dont_touch while it runs, and start cells are LOCKED. The
# placement is 70.6% full, so a start cell that grew would overlap its
# neighbour. Each cell and net takes back its own flag after.
proc hold_start {block on} {
    foreach inst [$block getInsts] {
        set name [plain [$inst getName]]
        if {![dict exists $::start_places $name]} continue
        $inst setDoNotTouch [expr {$on || [dict exists $::own_touch inst:$name]}]
    }
    foreach net [$block getNets] {
        set name [plain [$net getName]]
        if {![dict exists $::start_nets $name]} continue
        $net setDoNotTouch [expr {$on || [dict exists $::own_touch net:$name]}]
    }
}

# Hold at FF aims at the margin of the flow's ECO stage (10 ps), since
# sign-off's timer read hold up to 7 ps worse than the flow's extraction.
# Hold cells only, as in every hold repair of the flow.
set idle_hold_margin 10   ;# ps

# The cone is a few hundred um2 in a block of 28,000, so its area weighs
# nothing against period: repair may size, buffer and rebuild it freely.
set idle_area_per_period 30   ;# percent of area a percent of period is worth

hold_start $block 1
set locked [lock_start $block]
global_route -start_incremental
set_opt_config -area_per_period $idle_area_per_period -effort high
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again -copy_registers off -verbose
unset_dont_use $hold_cells
set_dont_use {BUF*}
repair_timing -hold -hold_margin $idle_hold_margin -max_buffer_percent $hold_buffer_percent \
    -warn_on_max_buffer_count -skip_cell_moves -skip_placing_again
unset_dont_use {BUF*}
set_dont_use $hold_cells
reset_opt_config
unlock $locked
hold_start $block 0
legalize_new_cells $block
global_route -end_incremental
annotate_parasitics

# A setup miss that the new cells cannot mend takes Vt swaps of start
# cells, which keep their footprint, and only where the ECO left setup
# worse than at the start. Every net stays as it is for it.
set start_setup [lindex $start_slacks 1]
if {[corner_slack ss max] < min(0.0, $start_setup)} {
    set locked [lock_start $block]
    foreach net [$block getNets] {
        $net setDoNotTouch 1
    }
    repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -match_cell_footprint \
        -skip_cell_moves -skip_placing_again
    unlock $locked
    hold_start $block 0
    foreach net [$block getNets] {
        if {![dict exists $start_nets [plain [$net getName]]]} {
            $net setDoNotTouch 0
        }
    }
}

# Start cells may change Vt only: the same width and height in the same place.
set resized {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {![dict exists $start_places $name]} continue
    set was [$db findMaster [lindex [dict get $start_places $name] 0]]
    set master [$inst getMaster]
    if {[$master getName] eq [$was getName]} continue
    if {[$master getWidth] != [$was getWidth] || [$master getHeight] != [$was getHeight]} {
        error "eco: start cell $name changed size: [$was getName] to [$master getName]"
    }
    lappend resized [list $name [$was getName] [$master getName]]
}
set moved [moved_cells $block]
if {[llength $moved]} {
    error "eco: start cells moved: [lrange $moved 0 9]"
}

stage_figure eco_setup_slack_ss_repaired_ps [corner_slack ss max] ps
stage_figure eco_hold_slack_ff_repaired_ps  [corner_slack ff min] ps
stage_figure eco_cells_resized [llength $resized] count
write_db $idle_dir/3_repair.odb

# ---------------------------------------------------------------- route

# The router moves neighbours and clock wires whatever their wire type, so
# nets are routed in a session of their own, read from the DEF, in which
# every other net is special and its wires are special wires (route.tcl).
# Their wiring is spliced into the DEF, which this session then reads in
# place of its database.
set changed [changed_nets $block]
unroute [lost_pin_nets $block]
write_def $route_dir/patched.def
stage_figure eco_changed_nets [dict size $changed] count

# Where a section of a DEF lies: its head line's first character and the
# last character of its END line.
proc def_section {text name} {
    set start [string first "\n$name " $text]
    set end [string first "\nEND $name\n" $text $start]
    if {$start < 0 || $end < 0} {
        error "eco: no $name section"
    }
    list [expr {$start + 1}] [expr {$end + [string length "END $name"]}]
}

# The statements of a NETS section by net name, in their order.
proc net_statements {text} {
    set statements [dict create]
    set start [string first "\n    - " $text]
    while {$start >= 0} {
        set next [string first "\n    - " $text [expr {$start + 1}]]
        set end [expr {$next >= 0 ? $next : [string first "\nEND NETS" $text $start]}]
        set statement [string range $text [expr {$start + 1}] [expr {$end - 1}]]
        dict set statements [plain [lindex [split [string trimleft $statement]] 1]] $statement
        set start $next
    }
    return $statements
}

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# Each net's wiring in a DEF, as written: the statement from its first
# wire on.
proc def_wiring {path} {
    set text [read_text $path]
    set wiring [dict create]
    dict for {name statement} [net_statements [string range $text {*}[def_section $text NETS]]] {
        if {[regexp -indices {\+ (ROUTED|FIXED|COVER|NOSHIELD) } $statement at]} {
            dict set wiring $name [string range $statement [lindex $at 0] end]
        } else {
            dict set wiring $name ""
        }
    }
    return $wiring
}

# Routing a leaf net again also patches its start pins anew, and a patch
# grown past 1.0's can end against a held wire's line end, which the router
# does not see as a fault in its session (Lef58EolKeepOut on M2 at a counter
# bit's pin). A patch at a point and layer where 1.0's wiring of the net has
# one keeps 1.0's; the check of the spliced layout judges the result.
proc start_patches {name statement} {
    if {![info exists ::start_wiring]} {
        set ::start_wiring [def_wiring $::env(DMT_START_DEF)]
    }
    if {![dict exists $::start_wiring $name]} {
        return $statement
    }
    set pattern {(M[0-9]+) \( ([-0-9]+) ([-0-9]+) \) RECT \( [-0-9]+ [-0-9]+ [-0-9]+ [-0-9]+ \)}
    set patches [dict create]
    foreach {patch layer x y} [regexp -all -inline $pattern [dict get $::start_wiring $name]] {
        dict set patches "$layer $x $y" $patch
    }
    set result ""
    set start 0
    foreach {at layer_at x_at y_at} [regexp -all -inline -indices $pattern $statement] {
        lassign $at first last
        set key "[string range $statement {*}$layer_at] [string range $statement {*}$x_at] [string range $statement {*}$y_at]"
        append result [string range $statement $start [expr {$first - 1}]]
        if {[dict exists $patches $key] && [dict get $patches $key] ne [string range $statement $first $last]} {
            append result [dict get $patches $key]
            puts "eco: $name keeps 1.0's patch at $key"
        } else {
            append result [string range $statement $first $last]
        }
        set start [expr {$last + 1}]
    }
    append result [string range $statement $start end]
    return $result
}

# One round: the named nets of a DEF routed anew with every other net held,
# and their statements spliced into a copy of that DEF.
proc route_round {def names round} {
    global route_dir reports log_dir script_dir router
    set list [open $route_dir/nets_$round.txt w]
    puts $list [join [lsort $names] \n]
    close $list
    file delete $route_dir/routed_$round.def.blocked
    set failed [catch {
        exec env DMT_DEF=$def DMT_NETS=$route_dir/nets_$round.txt DMT_ROUTE_SEED=[expr {$round - 1}] \
            DMT_KEEP_OUTS=$route_dir/keep_outs.txt \
            DMT_ROUTED=$route_dir/routed_$round.def DMT_REPORTS=$reports/route_$round \
            {*}$router $script_dir/route.tcl >& $log_dir/route_$round.log
    } message]
    log_lines $log_dir/route_$round.log {^(route|FIGURE)}
    if {$failed} {
        if {[file exists $route_dir/routed_$round.def.blocked]} {
            return [list blocked [string trim [read_text $route_dir/routed_$round.def.blocked]]]
        }
        error $message
    }

    set routed_names [split [string trim [read_text $route_dir/routed_$round.def.nets]] \n]
    set wanted [dict create]
    foreach name $routed_names {
        dict set wanted $name 1
    }
    set text [read_text $route_dir/routed_$round.def]
    set routed [dict filter [net_statements [string range $text {*}[def_section $text NETS]]] \
        script {name statement} {dict exists $wanted $name}]
    set text [read_text $def]
    lassign [def_section $text NETS] first last
    set statements [net_statements [string range $text $first $last]]
    foreach name [concat $names $routed_names] {
        if {![dict exists $routed $name]} {
            error "eco: the routed DEF of round $round lacks the net $name"
        }
    }
    dict for {name statement} $routed {
        if {![dict exists $statements $name]} {
            error "eco: the routed DEF of round $round has a net $name that the layout lacks"
        }
        dict set statements $name [start_patches $name $statement]
    }
    set spliced $route_dir/spliced_$round.def
    set file [open $spliced w]
    puts -nonewline $file [string range $text 0 [expr {$first - 1}]]
    puts $file "NETS [dict size $statements] ;"
    puts $file [join [dict values $statements] \n]
    puts -nonewline $file [string range $text [expr {[string first "\nEND NETS" $text $first] + 1}] end]
    close $file
    return [list routed $spliced]
}

# The netlist is replaced by the DEF's, so the constraints, the wire
# settings and the own dont_touch flags are given again.
proc load_layout {def} {
    global db block sdc_file rc_tcl clock_wire_layer dont_use own_touch
    odb::dbChip_destroy [$db getChip]
    read_def $def
    set block [ord::get_db_block]
    read_sdc $sdc_file
    source $rc_tcl
    set_wire_rc -clock -layer $clock_wire_layer
    set_dont_use $dont_use
    foreach key [dict keys $own_touch] {
        lassign [split $key :] kind name
        set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
        if {$object eq "NULL" || $object eq ""} {
            error "eco: no $kind $name in $def to take back its dont_touch"
        }
        $object setDoNotTouch 1
    }
}

# The router's check of the layout as loaded: the markers, the nets they
# name and their boxes in dbu.
proc route_markers {file} {
    global dbu
    drt::check_drc -output_file $file
    set markers 0
    set names {}
    set boxes {}
    set marker_nets {}
    set layers {}
    if {[file exists $file]} {
        set text [open $file]
        while {[gets $text line] >= 0} {
            if {[string match "violation type*" [string trim $line]]} {
                incr markers
            } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
                set own {}
                foreach source [split $sources] {
                    if {[regexp {^net:(.+)$} $source -> name]} {
                        lappend own [plain $name]
                        if {[plain $name] ni $names} {
                            lappend names [plain $name]
                        }
                    }
                }
                lappend marker_nets $own
            } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
                lappend boxes [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
                lappend layers $layer
            } elseif {[string match "*bbox*" $line]} {
                error "eco: unparsed marker line: $line"
            }
        }
        close $text
    }
    if {[llength $boxes] != $markers || [llength $marker_nets] != $markers} {
        error "eco: $file gives $markers markers, [llength $boxes] boxes and [llength $marker_nets] source lists"
    }
    list $markers $names $boxes $marker_nets $layers
}

# New cells within half a micron of a marker's box.
proc cells_at {block boxes} {
    set margin 500   ;# dbu
    set cells {}
    foreach inst [$block getInsts] {
        if {[dict exists $::start_places [plain [$inst getName]]] || [[$inst getMaster] isFiller]} continue
        set box [$inst getBBox]
        foreach marker $boxes {
            lassign $marker x0 y0 x1 y1
            if {[$box xMax] + $margin < $x0 || [$box xMin] - $margin > $x1 ||
                [$box yMax] + $margin < $y0 || [$box yMin] - $margin > $y1} continue
            if {$inst ni $cells} {
                lappend cells $inst
            }
        }
    }
    return $cells
}

# Nets with a wire shape within half a micron of one of the boxes.
set path_itr   [odb::dbWirePathItr]
set path       [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc nets_over {nets boxes} {
    global path_itr path path_shape
    set margin 500   ;# dbu
    set found {}
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL" || $wire eq ""} continue
        $path_itr begin $wire
        set hit 0
        while {!$hit && [$path_itr getNextPath $path]} {
            while {!$hit && [$path_itr getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                foreach box $boxes {
                    lassign $box x0 y0 x1 y1
                    if {[$shape xMax] + $margin >= $x0 && [$shape xMin] - $margin <= $x1 &&
                        [$shape yMax] + $margin >= $y0 && [$shape yMin] - $margin <= $y1} {
                        set hit 1
                        break
                    }
                }
            }
        }
        if {$hit} {
            lappend found [plain [$net getName]]
        }
    }
    return $found
}

# Named nets of a DEF take back their wiring in 1.0's DEF; their pins are
# the DEF's own.
proc restore_wiring {path names} {
    if {![info exists ::start_wiring]} {
        set ::start_wiring [def_wiring $::env(DMT_START_DEF)]
    }
    set text [read_text $path]
    lassign [def_section $text NETS] first last
    set statements [net_statements [string range $text $first $last]]
    foreach name $names {
        set statement [dict get $statements $name]
        if {[regexp -indices {\+ (ROUTED|FIXED|COVER|NOSHIELD) } $statement at]} {
            set statement [string range $statement 0 [expr {[lindex $at 0] - 1}]]
        } else {
            set statement [string trimright [string trimright $statement] {;}]
        }
        set wiring [dict get $::start_wiring $name]
        if {$wiring eq ""} {
            set wiring ";"
        }
        dict set statements $name "[string trimright $statement]\n      $wiring"
    }
    set file [open $path w]
    puts -nonewline $file [string range $text 0 [expr {$first - 1}]]
    puts $file "NETS [dict size $statements] ;"
    puts $file [join [dict values $statements] \n]
    puts -nonewline $file [string range $text [expr {[string first "\nEND NETS" $text $first] + 1}] end]
    close $file
}

# Round 1 routes the changed nets. Held wires are fixed metal there, and a
# new cell's pin can sit where every way in is shut, or ends too near a
# held wire's line end (the kit's end-of-line rules on M2 and M4); the
# router can't mend that without moving the held wire. Each later round
# moves the new cells at the markers, or the one shut in, to other free
# sites (a placement blockage over every place given up so far, start
# cells LOCKED)
# and routes anew, from no wires and with another seed, the changed nets
# on those cells and on the markers.
set route_rounds 8
set rejected {}
set names [dict keys $changed]
set input $route_dir/patched.def
for {set round 1} {1} {incr round} {
    lassign [route_round $input $names $round] outcome result
    if {$outcome eq "routed"} {
        load_layout $result
        lassign [route_markers $reports/drc_route_$round.rpt] markers names boxes marker_nets layers
        stage_figure eco_route_round${round}_markers $markers count
        if {$markers == 0} break
        set changed [changed_nets $block]
        set cells [cells_at $block $boxes]

        # A marker with no new cell near lies on a changed net's wire against
        # a held wire. The net is routed again, a leaf net from 1.0's wiring,
        # with a keep-out over the marker's box on its layer, 25 nm wider on
        # every side (the kit's line-end keep-out on M2 to M5). Moving the
        # new cells on such nets instead went from 8 markers to 19 in a
        # trial, since every move brings new neighbours, where a keep-out
        # closes one place and moves nothing.
        set restored {}
        set keep_out [open $route_dir/keep_outs.txt a]
        foreach box $boxes own $marker_nets layer $layers {
            if {[llength [cells_at $block [list $box]]]} continue
            lassign $box x0 y0 x1 y1
            puts $keep_out [list $layer [expr {$x0 - 25}] [expr {$y0 - 25}] [expr {$x1 + 25}] [expr {$y1 + 25}]]
            foreach name $own {
                if {[dict exists $changed $name] && [dict exists $start_nets $name] && $name ni $restored} {
                    lappend restored $name
                }
            }
        }
        close $keep_out
    } else {
        stage_figure eco_route_round${round}_shut_in 1 count
        set cells [list [$block findInst $result]]
        set restored {}
    }
    if {$round >= $route_rounds} {
        error "eco: the route is not clean after $round rounds"
    }

    foreach inst $cells {
        set box [$inst getBBox]
        lappend rejected [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        puts "eco: round [expr {$round + 1}] moves [plain [$inst getName]]"
    }
    # Only the cells at the markers move: a new cell that legalization
    # shifted aside would leave its nets' wires behind at its old pins.
    set others {}
    foreach inst [$block getInsts] {
        if {![dict exists $start_places [plain [$inst getName]]] && $inst ni $cells} {
            lappend others $inst
        }
    }
    set blockages [lmap box $rejected {odb::dbBlockage_create $block {*}$box}]
    legalize_new_cells $block $others
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && $net ne ""} {
                lappend names [plain [$net getName]]
            }
        }
    }

    # A moved cell can land on another changed net's wires, which then short
    # to its pins (round 2 of a run left 33 such shorts on M1), so those
    # nets are routed again too.
    set boxes [lmap inst $cells {
        set box [$inst getBBox]
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    lappend names {*}[nets_over [dict values $changed] $boxes]
    set names [lsort -unique [lmap name $names {expr {[dict exists $changed $name] ? $name : [continue]}}]]
    if {![llength $names]} {
        error "eco: the markers of round $round name no changed net"
    }
    unroute [lmap name $names {dict get $changed $name}]
    set input $route_dir/input_[expr {$round + 1}].def
    write_def $input
    if {[llength $restored]} {
        restore_wiring $input $restored
        puts "eco: round [expr {$round + 1}] takes back 1.0's wiring of [join $restored]"
    }
}
stage_figure eco_route_rounds $round count

set changed [changed_nets $block]
set unrouted {}
dict for {name net} $changed {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL" || [$net getWire] eq ""} {
        lappend unrouted $name
    }
}
if {[llength $unrouted]} {
    error "eco: changed nets without wires: [lrange $unrouted 0 9]"
}
write_db $idle_dir/4_route.odb

# ---------------------------------------------------------------- final

# Fillers and checks as in the flow's final stage.
set fillers {}
foreach vt $vt_list {
    lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $fillers

# The supply rules live in the database and do not survive read_def, so
# they are given again before the fillers are tied.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

set wiring_faults [check_wiring]
stage_figure wiring_faults $wiring_faults count

drt::check_drc -output_file $reports/drc.rpt
set markers 0
if {[file exists $reports/drc.rpt]} {
    set text [open $reports/drc.rpt]
    while {[gets $text line] >= 0} {
        if {[string match "violation type*" [string trim $line]]} {
            incr markers
        }
    }
    close $text
}
stage_figure drc_markers $markers count

# Database and DEF before extraction, which drops the router's patches.
write_db $stage_out
write_def $final_dir/$design.def
write_verilog -remove_cells $fillers $final_dir/$design.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_spef $final_dir/$design.spef
source $script_dir/../../flow/lib/stage_reports.tcl
set final_slacks [mode_slacks]
puts "final slack (mode, setup SS, hold FF): $final_slacks"

# The layout as GDSII, by the flow's own stage script.
exec env DMT_IN=$stage_out DMT_OUT=$final_dir/$design.gds DMT_GDS=$final_dir/$design.gds \
    DMT_REPORTS=$reports/gds {*}$router $script_dir/../../flow/lib/gds.tcl >& $log_dir/gds.log

# ---------------------------------------------------------------- held wires

# Each net's wiring in 1.0's DEF and in the ECO's, as written. A net whose
# wiring differs, or that only one side has, is rerouted, and each must be
# a changed net or a net that the sweep removed.
if {![info exists start_wiring]} {
    set start_wiring [def_wiring $::env(DMT_START_DEF)]
}
set was $start_wiring
set now [def_wiring $final_dir/$design.def]
set rerouted {}
foreach name [lsort -unique [concat [dict keys $was] [dict keys $now]]] {
    set before [expr {[dict exists $was $name] ? [dict get $was $name] : ""}]
    set after  [expr {[dict exists $now $name] ? [dict get $now $name] : ""}]
    if {$before ne $after} {
        lappend rerouted $name
    }
}
unset was now
set unexpected {}
foreach name $rerouted {
    if {![dict exists $changed $name] && $name ni $removed_nets} {
        lappend unexpected $name
    }
}
if {[llength $unexpected]} {
    error "eco: held nets' wires changed: [lrange $unexpected 0 9]"
}

# ---------------------------------------------------------------- clock

# The project's clock report on 1.0's database and on the ECO's, each in a
# session of its own. It exits 1 on a miss, which the figures then show.
proc clock_figures {database tag} {
    global log_dir reports router
    catch {exec env DMT_DB=$database DMT_REPORTS=$reports/clock_$tag DMT_CASE= \
        {*}$router scripts/clock_report.tcl >& $log_dir/clock_$tag.log}
    set file [open $log_dir/clock_$tag.log]
    set text [read $file]
    close $file
    set figures [dict create]
    foreach corner {ss ff} {
        if {![regexp "\n$corner +clk +total +\[0-9\]+ sinks +insertion +(\[0-9.\]+) to +(\[0-9.\]+) ps\[^\n\]*skew +(\[0-9.\]+) ps" \
                $text -> early late skew]} {
            error "eco: no clk total at $corner in $log_dir/clock_$tag.log"
        }
        dict set figures $corner [list $late $skew]
    }
    return $figures
}
set clock_before [clock_figures $::env(DMT_IN) before]
set clock_after  [clock_figures $stage_out after]

# ---------------------------------------------------------------- figures

set final_places [cell_places $block]
set cells_added 0
dict for {name place} $final_places {
    if {![dict exists $start_places $name]} {
        incr cells_added
    }
}
set cells_removed 0
dict for {name place} $start_places {
    if {![dict exists $final_places $name]} {
        incr cells_removed
    }
}

set lines {}
proc figure {name value {unit ""}} {
    lappend ::lines [string trimright [format "%-32s %10s %s" $name $value $unit]]
}
figure cells_added $cells_added
figure cells_removed $cells_removed
figure cells_resized [llength $resized]
figure cells_moved [llength [moved_cells $block]]
figure nets_rerouted [llength $rerouted]
foreach {tag slacks} [list before $start_slacks after $final_slacks] {
    foreach {mode setup hold} $slacks {
        figure setup_slack_ss_${mode}_$tag $setup ps
        figure hold_slack_ff_${mode}_$tag $hold ps
    }
}
foreach {tag figures} [list before $clock_before after $clock_after] {
    foreach corner {ss ff} {
        lassign [dict get $figures $corner] insertion skew
        figure clock_insertion_${corner}_$tag $insertion ps
        figure clock_skew_${corner}_$tag $skew ps
    }
}
foreach cell $removed {
    lappend lines "removed   [join $cell]"
}
foreach cell $resized {
    lappend lines "resized   [join $cell]"
}
foreach name $rerouted {
    lappend lines "rerouted  $name"
}

set file [open $reports/figures.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
