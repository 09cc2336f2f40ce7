# Stage routed picture: OpenROAD reads the final DEF and lists the shapes that
# the picture shows, and picture_routed.py draws them with KLayout. OpenROAD's
# viewer has eight highlight colours, too few for the units.
#
#   DMT_BLOCK   the block's folder
#   DMT_DEF     the final DEF
#   DMT_SHAPES  the list of shapes, written here
#   DMT_IMAGE   the PNG to write

source $::env(DMT_BLOCK)/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(DMT_DEF)

set block [ord::get_db_block]
file mkdir [file dirname $::env(DMT_SHAPES)]
set shapes [open $::env(DMT_SHAPES) w]

proc put_box {channel kind name box} {
    puts $channel "$kind $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# ---------------------------------------------------------------- die and port

puts $shapes "dbu [$block getDbUnitsPerMicron]"
put_box $shapes die [$block getName] [$block getDieArea]
foreach bpin [[$block findBTerm clk] getBPins] {
    put_box $shapes port clk [$bpin getBBox]
}

# ---------------------------------------------------------------- instances

# Fillers, taps and end caps are left out.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        put_box $shapes macro [$inst getName] [$inst getBBox]
    } elseif {![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
        put_box $shapes cell [$inst getName] [$inst getBBox]
    }
}

# ---------------------------------------------------------------- clock trunk

# The trunk's and the taps' nets are clk_trunk_*, and their drivers are the
# trunk and tap buffers (flow/lib/trunk.tcl). Wire segments only, no vias.
set path_itr   [odb::dbWirePathItr]
set path       [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {![string match clk_trunk_* [$net getName]]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            put_box $shapes buffer [[$iterm getInst] getName] [[$iterm getInst] getBBox]
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} continue
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
        while {[$path_itr getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} continue
            put_box $shapes wire [$net getName] $shape
        }
    }
}
close $shapes

# ---------------------------------------------------------------- picture

set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python [file dirname [info script]]/picture_routed.py \
    $::env(DMT_SHAPES) $::env(DMT_IMAGE) >@ stdout 2>@ stderr
