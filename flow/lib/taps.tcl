# Stage taps: rows cut around the macros with their keep-out, row pieces too
# short for a tap dropped, then well taps and end caps.

source [file dirname [info script]]/open.tcl

tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo \
    -row_min_width  $row_min_width

set taps 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        incr taps
    }
}
stage_figure taps $taps count

write_db $stage_out
