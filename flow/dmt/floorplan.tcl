# DMT floorplan: outline, macro plan and pin plan (specification, Floorplan).
# All lengths in um. Places are snapped to grids that keep the macros' M4 pins
# on the M4 tracks (0.048 um) and their edges on the rows (0.270 um).

# ---------------------------------------------------------------- outline

# Standard-cell area (specification, Floorplan: cells and macros fill 63% of
# the core at the first placement). The first synthesis of the whole RTL
# (make count, RTL of commit 399c253, LANES = 1) has 109,825 cells of
# 16,749.0 um2; the first placement adds the scan flops' extra area, the scan
# inverters, the taps and the port and repair buffers: 20,479.7 um2 (make
# place, cell_area_um2, on an outline sized for 19,900 um2).
set synth_cell_area  16749.0
set placed_cell_area 20479.7

# Lanes of the build (make LANES); the macro plan has places for two.
set lanes [expr {[info exists ::env(DMT_LANES)] ? $::env(DMT_LANES) : 1}]

# Macro area from the LEF outlines (specification, Memories):
#   16 x fakeram7_64x256     33.250 x 46.800 = 1556.10  bank data
#    8 x fakeram7_64x28      14.630 x  6.000 =   87.78  bank tags
#    3 x fakeram7_64x256 and 4 x fakeregfile_128x64 (8.360 x 33.600 = 280.90)
#      a lane: 5792.14 a lane
#   LANES = 1: 24897.6 + 702.2 + 5792.1 = 31391.9
set macro_area [expr {16 * 1556.10 + 8 * 87.78 + $lanes * (3 * 1556.10 + 4 * 280.90)}]

# At the freeze, cells and macros filled 63% of the core, a 1.5:1 rectangle
# (width:height):
#   core area = (placed cells + macros) / 0.63
#   width     = sqrt(1.5 * area), height = width / 1.5
set target_utilization 0.63
set aspect_ratio 1.5

# Grids: x on 0.432 um (8 sites, 9 M5 tracks), y on 2.16 um (8 rows,
# 45 M4 tracks).
set grid_x 0.432
set grid_y 2.160

proc snap_down {value grid} {
    expr {floor($value / $grid + 1e-6) * $grid}
}
proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-6) * $grid}
}

# The outline is frozen at the RTL freeze: the figures above gave a core of
# 351.648 x 235.440 um. Later RTL keeps it, so the core is stated here and the
# placement reports its own utilization.
set core_width  351.648
set core_height 235.440

# Die to core: room for the pins' wires and the rails' ends.
set core_margin 2.160
set die_width   [expr {$core_width  + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
set core_x0     $core_margin
set core_y0     $core_margin
set core_x1     [expr {$core_x0 + $core_width}]
set core_y1     [expr {$core_y0 + $core_height}]

# ---------------------------------------------------------------- macros

# Outlines of the three masters.
set ram_width    33.250
set ram_height   46.800
set tag_width    14.630
set tag_height    6.000
set stack_width   8.360
set stack_height 33.600

# Keep-out around every macro: no rows closer than this (tapcell halo).
set macro_halo 2.160

# North strip under the L1 pins: the miss table and the fill bus.
set north_strip 12.960

# North band: the four banks west to east. A bank is two columns of data
# macros whose pin edges face one channel; the channel holds the two tag
# macros, the tag compare, the way select and the output register.
# The banks stand back to back, so the gap between them carries no pins.
set bank_gap 0.864
set bank_channel [snap_down [expr {($core_width - 3 * $bank_gap) / 4.0 - 2 * $ram_width}] $grid_x]
set bank_width   [expr {2 * $ram_width + $bank_channel}]

# Lanes, west under banks 0 and 1: one row of seven macros a lane, in mirrored
# pairs about pin channels. Channels of two 256-bit macros carry 1,024 pins,
# those of a 256-bit and a 64-bit macro 720, those of two register files 416.
set lane_west            4.320   ;# a few microns off the west edge
# A first placement with 19.9, 16.0 and 10.4 um asked 132% of the routing
# at the mouth of the state A | state B channel (global route, make place).
set lane_channel_wide   30.240   ;# state A | state B
set lane_channel_mixed  21.600   ;# record C | stack 0
set lane_channel_narrow 12.960   ;# stack 1 | stack 2
set lane_gap            17.280   ;# rows between the band and lane 0, and between the lanes

# Rows under 14 um beside a macro get no taps: such pieces are dropped.
set row_min_width 14.0

# Band rows from the north: the top row's upper edge, then the lower row.
set band_top    [snap_down [expr {$core_y1 - $north_strip - $ram_height}] $grid_y]
set band_bottom [snap_down [expr {$band_top - $ram_height}] $grid_y]

# Lane rows: lane 0 north of lane 1.
set lane_y(0) [snap_down [expr {$band_bottom - $lane_gap - $ram_height}] $grid_y]
set lane_y(1) [snap_down [expr {$lane_y(0) - $lane_gap - $ram_height}] $grid_y]

# The plan, one entry a macro group: instance pattern (regular expression,
# first group the unit's index), master, and one slot a macro in name order:
# {dx dy orientation} from the unit's origin. MY turns the pin edge east.
proc bank_origin {bank} {
    global core_x0 bank_width bank_gap band_bottom grid_x
    list [snap_down [expr {$core_x0 + $bank * ($bank_width + $bank_gap)}] $grid_x] $band_bottom
}
proc lane_origin {lane} {
    global core_x0 lane_west lane_y grid_x
    list [snap_up [expr {$core_x0 + $lane_west}] $grid_x] $lane_y($lane)
}

# Data macros in name order: way 0 high, way 0 low, way 1 high, way 1 low.
# Way 0 is the west column (MY), way 1 the east column (R0); high halves north.
set east_column [snap_up [expr {$ram_width + $bank_channel}] $grid_x]
set upper_row   [expr {$band_top - $band_bottom}]
set bank_data_slots [list \
    [list 0            $upper_row MY] \
    [list 0            0          MY] \
    [list $east_column $upper_row R0] \
    [list $east_column 0          R0]]

# Tag macros in name order, way 0 then way 1: at the channel's east side,
# pins west into the channel's logic, each in the middle of its row.
set tag_x [snap_down [expr {$east_column - $macro_halo - $tag_width}] $grid_x]
set bank_tag_slots [list \
    [list $tag_x [snap_down [expr {$upper_row + ($ram_height - $tag_height) / 2}] $grid_y] R0] \
    [list $tag_x [snap_down [expr {($ram_height - $tag_height) / 2}] $grid_y] R0]]

# Lane row, west to east: state A (MY) | state B (R0), record C (MY) |
# stack 0 (R0), stack 1 (MY) | stack 2 (R0), stack 3 (MY) facing the lane's
# logic in the east. Backs of neighbouring pairs stand a gap apart: 0.014 um
# between state B and record C put their obstructions on M1 to M4 closer
# than the spacing rule (4 markers, first routed design).
set lane_back_gap 0.432   ;# um, 9 M5 tracks

# A register file's M4 pins are 0.024 um long and its M4 supply stripes start
# 0.024 um behind them. A pin under an M5 track is entered by a via from
# above, whose M4 pad reaches the stripe: 767 markers at the pin edges of
# stacks 0 and 2 (R0) in the first routed design, none at stacks 1 and 3
# (MY), whose pins fall between the M5 tracks and are entered along M4.
# The R0 copies stand half an M5 pitch (4 sites) off the grid, so that their
# pins fall between the M5 tracks too.
set regfile_track_shift 0.216   ;# um

set x 0.0
set stack_dy [snap_down [expr {($ram_height - $stack_height) / 2}] $grid_y]
set lane_state_a_slot [list [list $x 0 MY]]
set x [snap_up [expr {$x + $ram_width + $lane_channel_wide}] $grid_x]
set lane_state_b_slot [list [list $x 0 R0]]
set x [snap_up [expr {$x + $ram_width + $lane_back_gap}] $grid_x]
set lane_record_slot [list [list $x 0 MY]]
set x [snap_up [expr {$x + $ram_width + $lane_channel_mixed}] $grid_x]
set lane_stack_slots {}
lappend lane_stack_slots [list [expr {$x + $regfile_track_shift}] $stack_dy R0]
set x [snap_up [expr {$x + $regfile_track_shift + $stack_width + $lane_back_gap}] $grid_x]
lappend lane_stack_slots [list $x $stack_dy MY]
set x [snap_up [expr {$x + $stack_width + $lane_channel_narrow}] $grid_x]
lappend lane_stack_slots [list [expr {$x + $regfile_track_shift}] $stack_dy R0]
set x [snap_up [expr {$x + $regfile_track_shift + $stack_width + $lane_back_gap}] $grid_x]
lappend lane_stack_slots [list $x $stack_dy MY]
set lane_row_width [expr {$x + $stack_width}]

# Stack macros in name order are stack macros 0 to 3 (entry d in macro d mod 4).
set macro_plan [list \
    [list {^g_bank\[([0-9]+)\]\.}                fakeram7_64x256    bank_origin $bank_data_slots] \
    [list {^g_bank\[([0-9]+)\]\.}                fakeram7_64x28     bank_origin $bank_tag_slots] \
    [list {^g_lane\[([0-9]+)\]\..*state_a}        fakeram7_64x256    lane_origin $lane_state_a_slot] \
    [list {^g_lane\[([0-9]+)\]\..*state_b}        fakeram7_64x256    lane_origin $lane_state_b_slot] \
    [list {^g_lane\[([0-9]+)\]\..*record}         fakeram7_64x256    lane_origin $lane_record_slot] \
    [list {^g_lane\[([0-9]+)\]\..*stack}          fakeregfile_128x64 lane_origin $lane_stack_slots]]

# ---------------------------------------------------------------- logic guides

# Each bank's logic stays over its own columns and channel, from under the
# band up to the north edge: left free, timing-driven placement pulled the
# LRU and valid bits towards the miss table, across the band. With 8.64 um
# of reach, the output logic of banks 1 and 2 filled the 6.48 um of rows
# under their channels' mouths to 71% of their area, against the lane's line
# registers beneath, and the router left 549 of its 689 violations there.
set bank_reach 17.280  ;# um under the band for the bank's output register
proc bank_region {bank} {
    global bank_width core_y1 band_bottom bank_reach
    lassign [bank_origin $bank] x0 y0
    list $x0 [expr {$band_bottom - $bank_reach}] [expr {$x0 + $bank_width}] $core_y1
}
set unit_regions [list \
    [list {^g_bank\[([0-9]+)\]\.} bank_region]]

# ---------------------------------------------------------------- pins

# Edge and stretch (um along the edge from its start; * for all) of each port
# group. left = west, top = north, bottom = south, right = east.
set lane_bottom $lane_y(1)
set pin_plan [list \
    [list {req_valid req_ready req_data[*] hit_valid hit_ready hit_data[*]} \
          left "[snap_up $core_y0 $grid_y]-[snap_down $band_bottom $grid_y]"] \
    [list {l1_req_valid l1_req_data[*] l1_rsp_valid l1_rsp_data[*]} top *] \
    [list {reg_req reg_we reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*] rclk rst_n scan_en scan_in[*] scan_out[*]} \
          bottom "[snap_up $core_x0 $grid_x]-[snap_down [expr {$core_x1 - 40.0}] $grid_x]"] \
    [list {clk} bottom "[snap_down [expr {$core_x1 - 20.0}] $grid_x]-[snap_down [expr {$core_x1 - 5.0}] $grid_x]"]]

# ---------------------------------------------------------------- power grid

# Straps: M5 up, M6 across, M7 up; M7 carries the block's supply pins
# (specification, Power grid: pitch and width of each layer from the drop
# budget at the goal rate).
# M5 and M6 keep the platform's widths and 5.4 um pitch: the rows between
# them drop under 2 mV at today's workload. The bank channels' rows get M5 at
# half this pitch (pdn.tcl, bank channels).
set pdn_m5 {width 0.120 spacing 0.072 pitch 5.400 offset 0.300}
set pdn_m6 {width 0.288 spacing 0.096 pitch 5.400 offset 0.513}
# M7 at 5.4 um, half the former 10.8 um: every point of an M6 strap lies
# within 2.7 um of a VDD and a VSS strap of M7, and two or three of each
# cross every 14.6 um tag macro. 0.544 um is the width that passed sign-off's deck.
set pdn_m7 {width 0.544 spacing 0.448 pitch 5.400 offset 1.000}
# Small macros (64x28 tags, 128x64 register files) draw 5 to 11 mA a rail
# through few M5 straps: at 5.4 um a tag had three, a register file one or
# two, and those straps and their M6 vias took most of the 20.6 mV drop.
# M5 at 1.08 um over them gives a tag 14 straps and a register file 7.
# The first strap stays 0.3 um off the macro's edge, clear of its pins.
set pdn_m5_small {width 0.120 spacing 0.072 pitch 1.080 offset 0.300}

# ---------------------------------------------------------------- placement

# Target density of global placement. With 8.64 um of bank reach, 0.70 left
# 689 router violations at the bank mouths, 0.65 left 312 and 0.60 none, but
# 0.60 spread the clock tree to 386 ps of insertion at SS (limit 380 ps);
# 0.65 with 17.28 um of reach routes clean at 335 ps.
set place_density   0.65
set max_wire_length 150   ;# um, longest wire without a repeater (placed +16.6 ps at SS; +7.7 ps at 180 um)
set repair_tns      100   ;# percent of failing endpoints that setup repair takes on
