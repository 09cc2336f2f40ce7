# Writes the netlist of the placed database for the equivalence check, run as
# laypnr -exit tools/equiv/placed_netlist.tcl:
#
#   DMT_DB              the placed database (scan flops swapped, chains stitched)
#   DMT_NETLIST         the whole netlist
#   DMT_NETLIST_NOSCAN  the same without the scan outputs
#
# The RTL ties scan_out to 0 and the layout drives it from the chains, so the
# check compares both designs without these ports. The database is not saved.

read_db $::env(DMT_DB)

set block [ord::get_db_block]

# Cells without logic (taps, fill, decaps) have no place in a logic netlist.
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
            lappend physical_masters $name
        }
    }
}

write_verilog -remove_cells $physical_masters $::env(DMT_NETLIST)

# The scan outputs become inner nets: their drivers stay, no port reads them.
set removed 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
puts "scan output ports taken off: $removed"

write_verilog -remove_cells $physical_masters $::env(DMT_NETLIST_NOSCAN)
