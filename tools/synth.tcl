# Synthesis of the DMT block with gatesyn, at the slow corner.
# Run as: gatesyn tools/synth.tcl (settings come from the environment that
# tools/tools.mk exports).
#
#   DMT_RTL_FILES   RTL files, package first
#   DMT_LANES       lanes (top parameter LANES)
#   DMT_SCAN_CHAINS scan ports (top parameter SCAN_CHAINS)
#   DMT_THREADS     thread count; the netlist is the same at any count
#   DMT_SDC         the block's constraints
#   DMT_OUT         output folder (netlist and reports)
#   DMT_PLATFORM    the kit's platform folder

set rtl_files [regexp -all -inline {\S+} $::env(DMT_RTL_FILES)]
set lanes     $::env(DMT_LANES)
set chains    $::env(DMT_SCAN_CHAINS)
set threads   $::env(DMT_THREADS)
set sdc_file  $::env(DMT_SDC)
set out       $::env(DMT_OUT)
set platform  $::env(DMT_PLATFORM)
set lib_dir   $platform/lib/NLDM

set_thread_count $threads

# ---------------------------------------------------------------- libraries

# SS 0.63 V 100 C, the sign-off setup corner. LVT comes first: it gives the
# flip-flops, tie cells and inferred clock gates (the closing notes' order
# LVT RVT SLVT met 800 ps on 8x8 multipliers); RVT and SLVT serve the logic.
set vt_first L
foreach vt {LVT RVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
}

# Macros last: the first library sets the units (ps, fF).
read_liberty [list \
    $lib_dir/fakeram7_64x256.lib \
    $lib_dir/fakeram7_64x28.lib \
    $lib_dir/fakeregfile_128x64.lib]

# Wires of the kit's layers for the layout estimate.
read_lef [list \
    $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeram7_64x256.lef \
    $platform/lef/fakeram7_64x28.lef \
    $platform/lef/fakeregfile_128x64.lef]
flow_source $platform/setRC.tcl

# ---------------------------------------------------------------- cells

# The platform's bars: the smallest drives crowd the pins.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# The full-adder cell is slow at SS (100 to 140 ps a stage on the lanes'
# step datapath after placement); carries are built from plain gates.
lappend dont_use FAx1_*

# Flip-flops without a scan twin: Q-output flops (DFFHQx4, DFFLQx4) and the
# latches. Every flop left is a DFFHQN or DFFLQN that the layout flow swaps for
# SDFH or SDFL. DFFASRHQNx1 stays: the reset synchronisers need its
# asynchronous set, and they are the only registers that have one.
lappend dont_use DFFHQx4_* DFFLQx4_* DHLx* DLLx*

# Scan flops and other clock gates come in later or not at all.
lappend dont_use SDFH* SDFL*
lappend dont_use ICGx2_* ICGx2p67DC_* ICGx3_* ICGx4_* ICGx4DC_* ICGx5_*
lappend dont_use ICGx5p33DC_* ICGx6p67DC_* ICGx8DC_*

# Flip-flops and clock gates from the first Vt only.
foreach vt {R SL} {
    lappend dont_use DFFHQN*_ASAP7_75t_$vt DFFLQN*_ASAP7_75t_$vt
    lappend dont_use DFFASRHQNx1_ASAP7_75t_$vt
}
lappend dont_use ICGx1_ASAP7_75t_SL
set_dont_use $dont_use

# ---------------------------------------------------------------- design

read_rtl -top dmt -parameter LANES=$lanes -parameter SCAN_CHAINS=$chains -ignore_assertions $rtl_files

# Registers pair with the RTL's by name for the equivalence and structure
# checks: no register is dropped or joined for being constant or equal.
set_register_policy keep
set_keep_registers

# A register stores its source's value, never the complement.
set_design_rules -same_polarity

# Cells stay grouped by unit for the count; logic still crosses the borders.
set_keep_hierarchy -all -across

# The instantiated gates stay; more are inferred in every build. Without
# -auto: its build with and without gates chose none at 487a3d0 on the
# layout estimate (57 ps missed against 112 ps), which placement does not
# bear out (+40.9 ps without gates, +42.6 ps with them), and the build
# without gates took 7,814 cells more (122,612 against 114,798).
set_clock_gating -cells ICGx1_ASAP7_75t_$vt_first

# Functional mode constraints; the helper of the port budgets lies in /opt/signoff.
set ::env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff $sdc_file

# ---------------------------------------------------------------- build

synthesize

write_netlist -flat -paths $out/dmt.v
report_results            > $out/results.txt
report_cell_usage -flat   > $out/cells.txt
report_estimate           > $out/estimate.txt
report_checks -path_count 4 > $out/paths.txt
