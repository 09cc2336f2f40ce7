# Bad case for the floorplan check (scripts/check_floorplan.tcl): the placed
# design and the flow's settings with four faults, each of which the check
# must report.
#
#   1. macro_plan, macro_pin_edges, macro_bounds, macro_keep_out: bank 0's
#      way-0 high data macro turned from MY to R0 about its origin; it leaves
#      its place, overlaps the east column and faces the tag macro's pins.
#   2. pin_sides: req_valid moved from the west edge to the north edge.
#   3. routing_layers: the flow's top routing layer raised to M9.
#   4. scan_chain_cover: one scan flop's scan input taken off its chain.

set block [ord::get_db_block]

# 1. A bank data macro in the wrong orientation.
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] getName] eq "fakeram7_64x256" && [regexp {^g_bank\[0\]\..*g_way\[0\]\.u_data_high} $name]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
    }
}

# 2. A request pin on the north edge.
set bterm [$block findBTerm req_valid]
foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
}
set die [$block getDieArea]
set layer [[[ord::get_db] getTech] findLayer M5]
set bpin [odb::dbBPin_create $bterm]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $bpin $layer [expr {$x - 12}] [expr {[$die yMax] - 100}] [expr {$x + 12}] [$die yMax]
$bpin setPlacementStatus PLACED

# 3. Signals up to M9, into the chip's grid.
set top_layer M9
set signal_layers M2-M9

# 4. A chain cut: the first scan flop's scan input taken off its chain.
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        break
    }
}
