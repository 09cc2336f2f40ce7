# Stage pins: each port group on its edge (specification, Floorplan), on M4
# at the west and east edges and M5 at the north and south edges.

source [file dirname [info script]]/open.tcl

foreach entry $pin_plan {
    lassign $entry ports edge stretch
    set_io_pin_constraint -pin_names $ports -region $edge:$stretch
}

# 5 um clear of the corners, where the rails and straps end; two tracks
# between pins, so that each pin's wire has a free neighbour track.
place_pins \
    -hor_layers $pin_layer_hor \
    -ver_layers $pin_layer_ver \
    -corner_avoidance 5.0 \
    -min_distance 2 \
    -min_distance_in_tracks

write_db $stage_out
