# Hand-off review, routing trial: the block's LEF abstract placed in a small
# top of the integrator's making (tests/cases/handoff/trial_top.v), and five
# of its pins routed to top ports on M2 to M7, to see that the router reaches
# the pins under the block's full-outline obstructions.
#
#   DMT_LEF       the block's LEF abstract
#   DMT_TOP       the trial top's netlist
#   DMT_PLATFORM  the kit's platform folder
#   DMT_REPORTS   folder for the router's rule report
#
# Prints SEEN lines, one PASS or FAIL line a check and 'N passed, M failed';
# exits 1 on any failure.

set platform $::env(DMT_PLATFORM)
set reports  $::env(DMT_REPORTS)
file mkdir $reports

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(DMT_LEF)
read_verilog $::env(DMT_TOP)
link_design top

# A die 420 um by 300 um around the block's 356 um by 240 um, the block at
# (30.24, 30.24) um, ports placed by the tool on M4 and M5.
initialize_floorplan -die_area {0 0 420 300} -core_area {10.26 10.26 409.74 289.71} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set inst [$block findInst u_dmt]
$inst setOrient R0
$inst setLocation 30240 30240
$inst setPlacementStatus FIRM
place_pins -hor_layers M4 -ver_layers M5
set_routing_layers -signal M2-M7

global_route
detailed_route -output_drc $reports/trial_drc.rpt

set passed 0
set failed 0
proc verdict {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts [format "PASS %-24s %s" $name $detail]
    } else {
        incr failed
        puts [format "FAIL %-24s %s" $name $detail]
    }
}

set markers 0
if {[file exists $reports/trial_drc.rpt]} {
    set handle [open $reports/trial_drc.rpt]
    while {[gets $handle line] >= 0} {
        if {[string match "*violation type*" $line]} {
            incr markers
        }
    }
    close $handle
}
set faults [check_wiring]
set routed 0
set nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0} continue
    incr nets
    if {[$net getWire] ne "NULL" && [$net getWire] ne ""} {
        incr routed
        puts "SEEN [$net getName] routed to u_dmt/[[[lindex [$net getITerms] 0] getMTerm] getName]"
    }
}
verdict trial_routed [expr {$nets == 5 && $routed == $nets}] "$routed of $nets nets to the block's pins routed; 5 in the trial top"
verdict trial_wiring [expr {$faults == 0}] "$faults wiring faults (open or unjoined pins)"
verdict trial_rules  [expr {$markers == 0}] "$markers router rule markers"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
