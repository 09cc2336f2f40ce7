# DMT block settings read by every layout stage.

set design dmt

# ---------------------------------------------------------------- kit

# The kit's platform folder; files are used where they lie.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

# Vt flavours; the first gives flip-flops, taps, tie cells and clock gates,
# as in synthesis.
set vt_list  {L R SL}
set vt_first [lindex $vt_list 0]

set tech_lef  $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_list {
    lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# The memory macros of the specification (Memories).
set macro_masters {fakeram7_64x256 fakeram7_64x28 fakeregfile_128x64}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
    lappend macro_lefs $platform/lef/$master.lef
    lappend macro_libs $lib_dir/$master.lib
}

# SS 0.63 V 100 C: placement repairs and reports at the setup sign-off corner.
set slow_libs {}
foreach vt {LVT RVT SLVT} {
    lappend slow_libs \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}

set site        asap7sc7p5t
set row_height  0.270   ;# um, the site's height
set site_width  0.054   ;# um, the site's width
set tracks_tcl  $platform/openRoad/make_tracks.tcl
set rc_tcl      $platform/setRC.tcl

# ---------------------------------------------------------------- layers

# Signals on M1 to M7; M8 and M9 belong to the chip's grid (Floorplan).
set signal_layers  M2-M7    ;# M1 holds the cells' pins and rails
set clock_layers   M4-M7    ;# the platform's lowest clock layer
set top_layer      M7
set pin_layer_hor  M4       ;# west and east edges
set pin_layer_ver  M5       ;# north and south edges
set supply_pin_layer M7     ;# the block's supply pins are its M7 straps

# ---------------------------------------------------------------- cells

set tap_master      TAPCELL_ASAP7_75t_$vt_first
set tap_distance    25      ;# um, the platform's step; the kit allows 30 um to a tap
set buffer_master   BUFx4_ASAP7_75t_$vt_first

# Cells that no step may add: the platform's smallest drives, the slow
# full adder (as in synthesis), flip-flops
# without a scan twin, latches and the plain flops that scan replaced; and
# flip-flops of the other Vt flavours, so that repair keeps every flop on the
# first.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* FAx1_* DFFHQx4_* DFFLQx4_* DHLx* DLLx* DFFHQN* DFFLQN*}
foreach vt [lrange $vt_list 1 end] {
    lappend dont_use SDF*_ASAP7_75t_$vt DFFASRHQNx1_ASAP7_75t_$vt ICG*_ASAP7_75t_$vt
}

# ---------------------------------------------------------------- scan

# Scan twins of the plain flip-flops. Both hold the complement of D (DFFHQN,
# and SDFH with SE = 0: QN = not D), so a twin takes the plain flop's pins as
# they are; in shift (SE = 1) QN = not SI, so each link of a chain inverts.
set scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
    DFFLQNx1 SDFLx1
    DFFLQNx2 SDFLx2
    DFFLQNx3 SDFLx3
}
set scan_chains [expr {[info exists ::env(DMT_SCAN_CHAINS)] ? $::env(DMT_SCAN_CHAINS) : 48}]
set max_chain   640     ;# flip-flops a chain (Reset, test and clock gating)
set rclk_chains 1       ;# the last chains hold the register clock's flops

# ---------------------------------------------------------------- runs

set threads [expr {[info exists ::env(DMT_THREADS)] ? $::env(DMT_THREADS) : 4}]
set place_seed 1
