# Reports of a stage after placement, sourced at its end: slack at both
# corners, the clock latencies, limits and area, as FIGURE lines and files
# under the stage's report folder.

foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 20 -sort_by_slack -format end -digits 1 \
        > $reports/setup_$corner.txt
    report_checks -path_delay min -scenes $corner -group_path_count 20 -sort_by_slack -format end -digits 1 \
        > $reports/hold_$corner.txt
    report_clock_latency -scenes $corner -digits 1 > $reports/clock_latency_$corner.txt
    report_clock_skew -scenes $corner -digits 1 > $reports/clock_skew_$corner.txt
}
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_design_area > $reports/area.txt

stage_figure setup_worst_slack_ss_ps [corner_slack ss max] ps
stage_figure setup_worst_slack_ff_ps [corner_slack ff max] ps
stage_figure hold_worst_slack_ss_ps  [corner_slack ss min] ps
stage_figure hold_worst_slack_ff_ps  [corner_slack ff min] ps

# Cells and their area; hold buffers by the name that hold repair gives them.
set cell_count 0
set cell_area 0.0
set clock_buffer_count 0
set hold_count 0
set hold_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {[string match $hold_buffer_pattern [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
    if {[string match $clock_buffer_pattern [$inst getName]]} {
        incr clock_buffer_count
    }
}
stage_figure cells $cell_count count
stage_figure cell_area_um2 [format %.1f $cell_area] um2
stage_figure clock_buffers $clock_buffer_count count
stage_figure hold_buffers $hold_count count
stage_figure hold_buffer_area_pct [format %.2f [expr {100.0 * $hold_area / $cell_area}]] %
