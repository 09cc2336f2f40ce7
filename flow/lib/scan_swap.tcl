# Stage scan_swap: every plain flip-flop becomes scan-capable, under its own
# name, so that registers still pair with the RTL (specification, Reset, test
# and clock gating).
#
#   twin  a flop with a scan twin (setup.tcl, scan_twins) becomes the twin.
#         Both hold the complement of D (DFFHQN and SDFH with SE = 0: QN =
#         not D, by the kit's Liberty), so the twin takes D, CLK and QN as
#         they were.
#   mux   a flop with an asynchronous set or reset (DFFASRHQN, the reset
#         synchronisers' flops) has no twin in the kit: it keeps its cell and
#         gets a scan mux in front of D (scan_mux_ below).
#
# SE and SI, and the mux's scan input and select, stay open until the chains
# are stitched after the first global placement.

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

stage_figure scan_flops_swapped $swapped count
stage_figure flops_without_twin [llength $no_twin] count

# ---------------------------------------------------------------- scan muxes

# In front of D of each flop with an asynchronous set or reset: an AO22 and an
# inverter, in the flop's Vt. The kit has no two-input mux cell, and AO22 is
# its smallest cell that makes one:
#
#   Y = A1 & A2 | B1 & B2    A1 = not scan_en (the inverter's Y), A2 = D,
#                            B1 = scan_en, B2 = scan input
#
# With scan_en at 1 the flop takes the scan input, so QN = not SI as on a
# scan twin, and each link of a chain inverts alike. With scan_en at 0 it
# takes D as before. The stitch connects B1, the inverter's A and B2, and the
# reorder rewires B2, so the two cells stay open to edits; their two nets
# are kept from repair, so that no buffer comes between the mux and D or
# between the inverter and A1: the floorplan check, the scan reorder and the
# chain trace find the mux by its Y on D. A hold buffer goes on the scan link
# in front of B2 instead.
# In shift mode the tester holds rst_n inactive, so the set stays off while
# the flop shifts.
set muxed 0
set left_out {}
foreach name [lsort $no_twin] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFASR[A-Z]*x[0-9]+_(ASAP7_75t_[A-Z]+)$} $master -> vt]} {
        lappend left_out $name
        continue
    }
    set mux_name "scan_mux_$muxed"
    set mux [odb::dbInst_create $block [$db findMaster AO22x1_$vt] $mux_name]
    set inv [odb::dbInst_create $block [$db findMaster INVx1_$vt] "${mux_name}_enable_n"]
    # Cell and net names differ: a netlist reader refuses a cell and a wire
    # of one name.
    set mux_net  [odb::dbNet_create $block "${mux_name}_out"]
    set enable_n [odb::dbNet_create $block "${mux_name}_enable_n_out"]
    set data_net [[$inst findITerm D] getNet]
    [$inst findITerm D] disconnect
    [$inst findITerm D] connect $mux_net
    [$mux findITerm Y] connect $mux_net
    [$mux findITerm A2] connect $data_net
    [$inv findITerm Y] connect $enable_n
    [$mux findITerm A1] connect $enable_n

    # The flop's logic guide holds the mux too, so placement keeps it near.
    set group [$inst getGroup]
    if {$group ne "NULL" && $group ne ""} {
        $group addInst $mux
        $group addInst $inv
    }
    $mux_net setDoNotTouch 1
    $enable_n setDoNotTouch 1
    puts "scan mux $mux_name in front of D of $name"
    incr muxed
}

global_connect

stage_figure scan_flops_muxed $muxed count
stage_figure flops_left_out [llength $left_out] count
foreach name $left_out {
    puts "no scan twin and no scan mux, left out of the chains: $name"
}

write_db $stage_out
