# Stage regions: logic guides of the block's plan (floorplan.tcl, unit_regions).
# The cells of a unit, found by instance-name pattern, form a group that
# placement keeps inside the unit's box; other cells may stand there too.

source [file dirname [info script]]/open.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach entry $unit_regions {
    lassign $entry pattern box_proc
    set members [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set plain [string map {\\ ""} [$inst getName]]
        if {[regexp -- $pattern $plain -> index]} {
            dict lappend members $index $inst
        }
    }
    foreach index [lsort -integer [dict keys $members]] {
        set name [string map {( "" ) ""} "${box_proc}_$index"]
        lassign [$box_proc $index] x0 y0 x1 y1
        set region [odb::dbRegion_create $block $name]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
        set group [odb::dbGroup_create $region $name]
        foreach inst [dict get $members $index] {
            $group addInst $inst
        }
        puts [format "region %-16s %6d cells  %8.3f %8.3f %8.3f %8.3f" $name \
            [llength [dict get $members $index]] $x0 $y0 $x1 $y1]
    }
}

write_db $stage_out
