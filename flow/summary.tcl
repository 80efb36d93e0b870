# Timing and size of a stage, by corner, on the parasitics at hand

set reports $build/$stage/reports
file mkdir $reports

report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_clock_skew > $reports/clock_skew.rpt

proc worst_slack_of {args} {
    set slacks [lmap path [find_timing_paths {*}$args -group_path_count 1] {get_property $path slack}]
    if {![llength $slacks]} {
        return "none"
    }
    format %.3f [tcl::mathfunc::min {*}$slacks]
}

set summary [open $reports/summary.txt w]
foreach corner {slow fast} {
    puts $summary "worst_setup_slack_${corner}_ns [worst_slack_of -path_delay max -corner $corner]"
    puts $summary "worst_hold_slack_${corner}_ns [worst_slack_of -path_delay min -corner $corner]"
    puts $summary "total_negative_setup_${corner}_ns [format %.3f [total_negative_slack -corner $corner -max]]"
    puts $summary "total_negative_hold_${corner}_ns [format %.3f [total_negative_slack -corner $corner -min]]"
}
foreach clock {clk adc_clk hclk} {
    puts $summary "worst_setup_slack_${clock}_ns [worst_slack_of -path_delay max -to [get_clocks $clock]]"
}

set cell_area 0.0
set cells 0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] eq "CORE_SPACER"} continue
    set cell_area [expr {$cell_area + $area}]
    incr cells
}
set core_area 0.0
foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set core_area [expr {$core_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "row_utilization_pct [format %.1f [expr {100.0 * $cell_area / $core_area}]]"
close $summary
puts [read [open $reports/summary.txt]]
