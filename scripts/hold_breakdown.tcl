# Hold-buffer breakdown of the routed design: the hold buffers that the
# flow's hold repair added (named by hold_buffer_pattern, flow/dmt/clock.tcl),
# sorted by what each finally drives, with count and area; then, for the
# scan links (a flop's output to the next flop's scan input), the clock skew
# between the two flops at FF and the hold-buffer delay on the link. It
# reports and checks no limit; it fails only where it finds no hold buffer.
#
# What a hold buffer finally drives: the loads of its output net, followed
# through further hold buffers, plain buffers and inverters to the first pin
# that is no such cell's input (the register files' write data passes an
# inverter of the wrapper between two hold buffers).
#
#   scan_si      a scan flop's scan input SI (scan shift path)
#   flop_d       a flop's data input D
#   macro_input  an SRAM or register-file macro's input pin
#   port         an output port of the block
#   other        any other pin (logic gates, clock gates' enables, SE)
#   mixed        loads of more than one of the kinds above
#
#   DMT_DB       the routed database
#   DMT_BLOCK    the block's folder (setup.tcl, floorplan.tcl, clock.tcl)
#   DMT_SDC      the block's constraints
#   DMT_REPORTS  folder for the per-link table (scan_links_ff.txt)

set ::env(DMT_IN)  $::env(DMT_DB)
set ::env(DMT_OUT) ""
set ::clock_tree_built 1
source [file dirname [info script]]/../flow/lib/open_corners.tcl

set block [ord::get_db_block]

# ---------------------------------------------------------------- hold buffers

set hold_insts {}
set is_hold [dict create]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
    if {[string match $hold_buffer_pattern [$inst getName]]} {
        lappend hold_insts $inst
        dict set is_hold [$inst getName] 1
    }
}
if {![llength $hold_insts]} {
    puts "FAIL hold_breakdown: no instance matches $hold_buffer_pattern in $::env(DMT_DB)"
    exit 1
}

# A cell of one input that passes its value on: hold repair's cells, the
# plain buffers that later repair put behind them, and inverters.
proc is_repeater {inst} {
    global is_hold
    set master [[$inst getMaster] getName]
    return [expr {[dict exists $is_hold [$inst getName]] || [regexp {^(BUF|HB|INV)} $master]}]
}

# Instance names as the timer prints them: the database escapes brackets.
proc plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return ""
}

# Final loads of a buffer: a list of {kind name} pairs.
proc final_loads {inst depth} {
    set net [output_net $inst]
    if {$net eq "" || $net eq "NULL" || $depth > 50} {
        return [list [list other "[$inst getName] (no load)"]]
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set master [$load getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[is_repeater $load]} {
            lappend loads {*}[final_loads $load [expr {$depth + 1}]]
        } elseif {[$master isBlock]} {
            lappend loads [list macro_input "[plain_name $load]/$pin"]
        } elseif {[string match SDF* [$master getName]] && $pin eq "SI"} {
            lappend loads [list scan_si "[plain_name $load]/$pin"]
        } elseif {[regexp {^(SDF|DFF)} [$master getName]] && $pin eq "D"} {
            lappend loads [list flop_d "[plain_name $load]/$pin"]
        } else {
            lappend loads [list other "[plain_name $load]/$pin [regsub {_ASAP7.*} [$master getName] {}]/$pin"]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads [list port [$bterm getName]]
        }
    }
    return $loads
}

set kinds {scan_si flop_d macro_input port other mixed}
set count [dict create]
set area  [dict create]
set masters [dict create]
foreach kind $kinds {
    dict set count $kind 0
    dict set area  $kind 0.0
}
set scan_pins [dict create]
set other_masters [dict create]
set mixes [dict create]
foreach inst $hold_insts {
    set master [$inst getMaster]
    set cell_um2 [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set loads [final_loads $inst 0]
    set load_kinds [lsort -unique [lmap load $loads {lindex $load 0}]]
    set kind [expr {[llength $load_kinds] == 1 ? [lindex $load_kinds 0] : "mixed"}]
    if {$kind eq "mixed"} {
        dict incr mixes [join $load_kinds +]
    }
    dict incr count $kind
    dict set area $kind [expr {[dict get $area $kind] + $cell_um2}]
    dict incr masters [$master getName]
    foreach load $loads {
        lassign $load load_kind name
        if {$load_kind eq "scan_si"} {
            dict set scan_pins $name 1
        } elseif {$load_kind eq "other"} {
            dict incr other_masters [lindex $name end]
        }
    }
}

set hold_count [llength $hold_insts]
set hold_area 0.0
foreach kind $kinds {
    set hold_area [expr {$hold_area + [dict get $area $kind]}]
}

puts ""
puts [format "Hold buffers: %d, %.1f um2 = %.2f%% of %.1f um2 of standard cells" \
    $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
puts ""
puts [format "%-12s %8s %7s %10s %7s" "drives" "buffers" "share" "area um2" "share"]
foreach kind $kinds {
    puts [format "%-12s %8d %6.1f%% %10.1f %6.1f%%" $kind [dict get $count $kind] \
        [expr {100.0 * [dict get $count $kind] / $hold_count}] [dict get $area $kind] \
        [expr {100.0 * [dict get $area $kind] / $hold_area}]]
}
puts ""
puts "Hold buffers by cell:"
foreach master [lsort [dict keys $masters]] {
    puts [format "  %-24s %8d" $master [dict get $masters $master]]
}
puts "Mixed loads, by kinds:"
foreach mix [lsort [dict keys $mixes]] {
    puts [format "  %-32s %8d" $mix [dict get $mixes $mix]]
}
# The ten commonest; the rest in one line.
set ranked [lsort -integer -decreasing -stride 2 -index 1 $other_masters]
puts "Loads of kind other, by cell and pin (commonest ten of [expr {[llength $ranked] / 2}]):"
set shown 0
set rest 0
foreach {master n} $ranked {
    if {$shown < 10} {
        puts [format "  %-24s %8d" $master $n]
        incr shown
    } else {
        incr rest $n
    }
}
puts [format "  %-24s %8d" "the others" $rest]

# ---------------------------------------------------------------- scan links at FF

# Every scan input of a flop on clk, with or without hold buffers before it,
# timed for hold at FF on extracted wires (the flow's extraction). From each
# link's worst hold path, in ps:
#   skew      capture flop's clock latency minus the launch flop's, less the
#             pessimism of their common tree (what the check sees)
#   hold      the capture flop's library hold time
#   need      required time over the launch latency: skew, hold time and the
#             8 ps hold uncertainty of the constraints
#   buffers   delay of the hold buffers on the path
#   path      launch clock pin to SI without the hold buffers' delay
# A link whose path is below its need plus the hold repair's margin
# (hold_margin, flow/dmt/clock.tcl) is one that repair pads.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

proc link_figures {pin} {
    global is_hold
    with_output_to_variable text {
        report_checks -path_delay min -scenes ff -to $pin -format full -digits 1
    }
    set latencies {}
    set buffers 0.0
    set pessimism 0.0
    set hold 0.0
    set arrival ""
    set required ""
    set slack ""
    set start ""
    foreach line [split $text \n] {
        regexp {^Startpoint:\s+(\S+)} $line -> start
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay} $line -> delay]} {
            lappend latencies $delay
        }
        regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> pessimism
        regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+library hold time} $line -> hold
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)/[^/\s]+\s+\(} $line -> delay time inst]} {
            if {[dict exists $is_hold $inst]} {
                set buffers [expr {$buffers + $delay}]
            }
        }
        if {$arrival eq ""} {
            regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> arrival
        }
        if {$required eq ""} {
            regexp {^\s*(-?[0-9.]+)\s+data required time} $line -> required
        }
        regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack
    }
    if {[llength $latencies] != 2 || $slack eq ""} {
        return {}
    }
    lassign $latencies launch capture
    return [list $start \
        [expr {$capture - $launch + $pessimism}] $hold [expr {$required - $launch}] \
        $buffers [expr {$arrival - $launch - $buffers}] $slack]
}

# Where the two flops of a link hang on the clock tree: on one leaf net, on
# two leaves below the same clock gate (or both below the root without a
# gate), or below two different gates or a gate and the root.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The clock gate above a flop's clock pin, through the tree's buffers; "clk"
# where the pin hangs on the port's tree without a gate.
proc gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return clk
        }
        set cell [$driver getInst]
        if {![string match BUF* [[$cell getMaster] getName]]} {
            return [$cell getName]
        }
        set net [[$cell findITerm A] getNet]
    }
    return clk
}

# The flop that launches onto a scan input, back through hold buffers,
# buffers and inverters; empty where a port or other logic drives it.
proc launch_flop {inst} {
    set net [[$inst findITerm SI] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        if {![is_repeater $cell]} {
            return $cell
        }
        set net [[$cell findITerm A] getNet]
    }
    return ""
}

proc tree_relation {launch capture} {
    set launch_net  [[$launch findITerm CLK] getNet]
    set capture_net [[$capture findITerm CLK] getNet]
    if {[$launch_net getName] eq [$capture_net getName]} {
        return same_leaf
    }
    if {[gate_of $launch] eq [gate_of $capture]} {
        return same_gate
    }
    return other_gate
}

set table [open $reports/scan_links_ff.txt w]
puts $table "# scan input, buffered or plain, launch flop, place on the tree, skew, hold time, need, hold-buffer delay, path without buffers, slack (ps, FF)"
set relations {same_leaf same_gate other_gate}
set figures_names {links skew hold need buffers path later short}
foreach relation $relations {
    lappend figures_names ${relation}_links ${relation}_skew
}
set sums [dict create]
foreach side {buffered plain} {
    foreach figure $figures_names {
        dict set sums $side $figure 0.0
    }
}
proc add_to {side figure value} {
    global sums
    dict set sums $side $figure [expr {[dict get $sums $side $figure] + $value}]
}
set untimed 0
set heads 0
foreach pin [all_registers -data_pins -edge_triggered -clock clk] {
    set name [get_full_name $pin]
    if {![string match */SI $name]} continue
    set figures [link_figures $pin]
    if {![llength $figures]} {
        incr untimed
        continue
    }
    lassign $figures start skew hold need buffers path slack
    # Chain heads start at a scan input port and have no launch flop.
    set port [$block findBTerm $start]
    if {$port ne "NULL" && $port ne ""} {
        incr heads
        continue
    }
    set side [expr {[dict exists $scan_pins $name] ? "buffered" : "plain"}]
    set capture_inst [sta::sta_to_db_inst [$pin instance]]
    set launch_inst  [launch_flop $capture_inst]
    set relation other_gate
    if {$launch_inst ne "" && [$launch_inst findITerm CLK] ne "NULL"} {
        set relation [tree_relation $launch_inst $capture_inst]
    }
    puts $table [format "%s %s %s %s %.1f %.1f %.1f %.1f %.1f %.1f" \
        $name $side $start $relation $skew $hold $need $buffers $path $slack]
    add_to $side ${relation}_links 1
    add_to $side ${relation}_skew  $skew
    add_to $side links   1
    add_to $side skew    $skew
    add_to $side hold    $hold
    add_to $side need    $need
    add_to $side buffers $buffers
    add_to $side path    $path
    add_to $side later   [expr {$skew > 0}]
    add_to $side short   [expr {$path < $need + $hold_margin}]
}
close $table

puts ""
puts "Scan links on clk at FF (hold), flop to flop; means in ps:"
puts [format "%-9s %7s %7s %7s %7s %8s %7s %15s %19s" \
    links count skew hold need buffers path "skew over 0" "path < need+margin"]
foreach side {buffered plain} {
    set n [dict get $sums $side links]
    if {$n == 0} {
        puts [format "%-9s %7d" $side 0]
        continue
    }
    set mean {}
    foreach figure {skew hold need buffers path} {
        lappend mean [expr {[dict get $sums $side $figure] / $n}]
    }
    set later [dict get $sums $side later]
    set short [dict get $sums $side short]
    puts [format "%-9s %7d %7.1f %7.1f %7.1f %8.1f %7.1f %8d %5.1f%% %12d %5.1f%%" \
        $side [expr {int($n)}] {*}$mean \
        [expr {int($later)}] [expr {100.0 * $later / $n}] \
        [expr {int($short)}] [expr {100.0 * $short / $n}]]
}
puts ""
puts "Scan links by where their two flops hang on the clock tree; mean skew in ps:"
puts [format "%-9s %22s %22s %22s" links {*}$relations]
foreach side {buffered plain} {
    set row [format "%-9s" $side]
    foreach relation $relations {
        set n [dict get $sums $side ${relation}_links]
        set mean [expr {$n > 0 ? [dict get $sums $side ${relation}_skew] / $n : 0.0}]
        append row [format " %7d links %6.1f ps" [expr {int($n)}] $mean]
    }
    puts $row
}
puts ""
puts "chain heads (from a scan input port): $heads; scan inputs without a timed hold path: $untimed"
puts "per link: $reports/scan_links_ff.txt"
