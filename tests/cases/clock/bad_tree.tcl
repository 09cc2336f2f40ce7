# Bad case for the clock report (scripts/clock_report.tcl): the routed design
# with three faults, each of which the report must fail.
#
#   1. insertion and skew: ten buffers in a row before one flop's clock pin,
#      which arrives over 100 ps after the rest of the tree.
#   2. skew, listed under macros: one SRAM's clock pin moved onto the clk
#      port's own net, ahead of the tree.
#   3. hold area: every hold buffer grown to the largest buffer of the kit.

set block [ord::get_db_block]
set db    [ord::get_db]

# 1. A late flop.
set flop ""
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set flop $inst
        break
    }
}
set clock_pin "[$flop getName]/CLK"
for {set stage 0} {$stage < 10} {incr stage} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $clock_pin] \
        -buffer_name bad_clock_delay -net_name bad_clock_delay
}
puts "case: ten buffers before $clock_pin"

# 2. An early SRAM.
set root [[$block findBTerm clk] getNet]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        set iterm [$inst findITerm clk]
        $iterm disconnect
        $iterm connect $root
        puts "case: [$inst getName]/clk on the clk port's net"
        break
    }
}

# 3. Large hold buffers.
set large [$db findMaster BUFx24_ASAP7_75t_L]
set grown 0
foreach inst [$block getInsts] {
    if {[string match $hold_buffer_pattern [$inst getName]]} {
        $inst swapMaster $large
        incr grown
    }
}
puts "case: $grown hold buffers grown to BUFx24"
