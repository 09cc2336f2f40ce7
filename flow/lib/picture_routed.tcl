# Stage routed picture: the routed layout as a PNG, drawn by OpenROAD's viewer
# from the final DEF (the router's own database format is not readable there).
#
#   DMT_BLOCK  the block's folder
#   DMT_DEF    the final DEF
#   DMT_IMAGE  the PNG to write

source $::env(DMT_BLOCK)/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(DMT_DEF)

# Macros and the signal and clock wires; cells, fillers and the power grid
# off, so that the routing's density and the macro channels show.
set display {}
foreach option {
    {Instances/* true}
    {Instances/StdCells/* false}
    {Instances/Physical/* false}
    {Nets/* true}
    {Nets/Power false}
    {Nets/Ground false}
} {
    lappend display -display_option $option
}

# About 1,200 pixels across the die.
set die [[ord::get_db_block] getDieArea]
set width_um [expr {([$die xMax] - [$die xMin]) / 1000.0}]
save_image -resolution [expr {$width_um / 1200.0}] {*}$display $::env(DMT_IMAGE)
