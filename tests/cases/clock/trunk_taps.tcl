# Case for the clock report (scripts/clock_report.tcl): the routed tree's
# nets at its first level of four or more nets below the clk port renamed
# clk_trunk_tap<N>, as a designed trunk names its taps, so that the report's
# tap groups are exercised before the trunk is built. The tree itself is
# unchanged: the totals must equal those of the plain report, and the tap
# groups must together hold every clk sink.

set block [ord::get_db_block]

# Nets driven by the cells that a net's loads are, for clock tree cells
# (buffers, inverters, clock gates) only.
proc next_level {nets} {
    set found {}
    foreach net $nets {
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set master [[$load getInst] getMaster]
            if {[$master isBlock] || ![regexp {^(BUF|INV|ICG)} [$master getName]]} continue
            foreach out [[$load getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found [$out getNet]
                }
            }
        }
    }
    return $found
}

set level [list [[$block findBTerm clk] getNet]]
set depth 0
while {[llength $level] < 4 && $depth < 20} {
    set level [next_level $level]
    incr depth
}
set taps 0
foreach net $level {
    $net rename clk_trunk_tap$taps
    incr taps
}
puts "case: $taps nets at level $depth renamed clk_trunk_tap0 to clk_trunk_tap[expr {$taps - 1}]"
