# Stage floorplan: die, core and rows from the block's outline, and the
# routing tracks of the kit.

source [file dirname [info script]]/open.tcl

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
    -site      $site

# The kit's tracks, as the platform lays them.
source $tracks_tcl

# Signals stay on M2 to M7; M8 and M9 belong to the chip's grid.
set_routing_layers -signal $signal_layers -clock $clock_layers

stage_figure die_width_um  [format %.3f $die_width]  um
stage_figure die_height_um [format %.3f $die_height] um
stage_figure core_area_um2 [format %.1f [expr {$core_width * $core_height}]] um2
stage_figure bank_channel_um [format %.3f $bank_channel] um

write_db $stage_out
