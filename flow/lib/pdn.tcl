# Stage pdn: the block's power grid (specification, Power grid). M1 rails and
# M2 rails over them, straps on M5, M6 and M7; the M7 straps are the block's
# supply pins, where the chip's grid on M8 and M9 lands. Each macro gets M5
# straps over its M4 supply pins.

source [file dirname [info script]]/open.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer

# Rails on the cells' supply pins (M1, 0.018 um as the cells draw them),
# doubled on M2 for current.
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Straps (floorplan.tcl): M5 and M6 at the platform's widths and 5.4 um
# pitch; M7 0.544 um wide, the width that passed sign-off's deck on M7.

foreach {layer strap} [list M5 $pdn_m5 M6 $pdn_m6 M7 $pdn_m7] {
    add_pdn_stripe -grid core -layer $layer \
        -width   [dict get $strap width] \
        -spacing [dict get $strap spacing] \
        -pitch   [dict get $strap pitch] \
        -offset  [dict get $strap offset] \
        -extend_to_core_ring
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts 0.078 um apart: pdngen's default array breaks the deck's V6 spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# ---------------------------------------------------------------- macro grid

# The macros' supply pins are M4 stripes across the outline: M5 straps over
# each macro join them to the core grid's M6 and M7.
# Its halo stays inside the rows' keep-out, so the rails beside a macro keep
# their vias up to the core grid's straps.
set grid_halo [expr {$macro_halo / 2}]
define_pdn_grid -name macros -macro -cells {fakeram7_.* fakeregfile_.*} \
    -halo [list $grid_halo $grid_halo $grid_halo $grid_halo] \
    -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 \
    -width   [dict get $pdn_m5 width] \
    -spacing [dict get $pdn_m5 spacing] \
    -pitch   [dict get $pdn_m5 pitch] \
    -offset  [dict get $pdn_m5 offset]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078

pdngen

write_db $stage_out
