# Stage gds: the final database streamed to GDSII with the platform's layer
# map (KLayout technology file): pins on datatype 251 and labels on
# datatype 2 of their metal, as sign-off's trace reads them, and the kit's
# cells kept as instances of their own layouts.
#
#   DMT_GDS  the GDSII file to write

source [file dirname [info script]]/open.tcl

# The cells' layouts of every Vt flavour in use.
set cell_gds {}
foreach vt $vt_list {
    lappend cell_gds $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}

# The memory macros have no layout in the kit: they stay empty cells, which
# sign-off takes as black boxes with their pins.
write_gds \
    -tech        $platform/KLayout/asap7.lyt \
    -cells       $cell_gds \
    -allow_empty {fake.*} \
    $::env(DMT_GDS)
