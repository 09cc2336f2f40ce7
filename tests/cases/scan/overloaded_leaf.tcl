# Bad case for the scan enable slew report (tools/scan/enable_slew.tcl): one
# leaf buffer of the scan_en tree made to drive the SE pins of 300 scan flops
# spread over the whole core, as a tree grouped without bounds would. Their
# wire takes the leaf's output far over 320 ps at SS, which the report must
# fail.

set block [ord::get_db_block]
set leaf_net [$block findNet scan_en_tree_0_0_out]
if {$leaf_net eq "NULL" || $leaf_net eq ""} {
    error "overloaded_leaf case: no leaf net scan_en_tree_0_0_out"
}
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
# The tree's nets are dont_touch; the case lifts that on the nets it changes.
$leaf_net setDoNotTouch 0
# Every 80th flop in the netlist's order: a spread over the core.
set moved 0
for {set position 0} {$position < [llength $flops] && $moved < 300} {incr position 80} {
    set pin [[lindex $flops $position] findITerm SE]
    [$pin getNet] setDoNotTouch 0
    $pin disconnect
    $pin connect $leaf_net
    incr moved
}
puts "overloaded_leaf case: $moved SE pins moved onto scan_en_tree_0_0_out"
