# Bad case for the trunk check (flow/lib/trunk.tcl), sourced inside the
# clock tree stage once the taps are wired. Four faults, each of which the
# check must name:
#
#   1. a tap net renamed to its tap cell's name: a name clash, and one tap
#      net fewer than the four that the plan asks for
#   2. every load of tap 1 moved onto tap 0: the taps' clock pins unbalanced
#   3. one flop of tap 2 moved onto the clk port's own net: the port drives
#      more than the trunk, and one load hangs on no tap

# 3 first, while tap 2 still has its loads.
set moved ""
foreach iterm [[lindex $tap_nets 2] getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[string match {SDF*} [[[$iterm getInst] getMaster] getName]]} {
        set moved $iterm
        break
    }
}
$moved disconnect
$moved connect $root_net
puts "case: [[$moved getInst] getName] moved from tap 2 onto the clk port's net"

# 2.
set count 0
foreach iterm [[lindex $tap_nets 1] getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect [lindex $tap_nets 0]
    incr count
}
puts "case: $count loads of tap 1 moved onto tap 0"

# 1.
set renamed [lindex $tap_nets 3]
set old_name [$renamed getName]
$renamed rename clock_tap_3
puts "case: tap net $old_name renamed clock_tap_3, its tap cell's name"
