# Timing and size at the slow corner on estimated wires

set reports $build/place/reports
file mkdir $reports
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/hold_paths.rpt
check_setup -verbose > $reports/check_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

proc worst_slack_of {args} {
    set slacks [lmap path [find_timing_paths {*}$args -group_path_count 1] {get_property $path slack}]
    if {![llength $slacks]} {
        return "none"
    }
    format %.3f [tcl::mathfunc::min {*}$slacks]
}

set summary [open $reports/summary.txt w]
puts $summary "worst_setup_slack_ns [worst_slack_of -path_delay max]"
puts $summary "worst_hold_slack_ns [worst_slack_of -path_delay min]"
puts $summary "total_negative_slack_ns [format %.3f [total_negative_slack -max]]"
foreach clock {clk adc_clk hclk} {
    puts $summary "worst_setup_slack_${clock}_ns [worst_slack_of -path_delay max -to [get_clocks $clock]]"
}
set cell_area 0.0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr cells
}
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.1f $cell_area]"

# Congestion on a trial route that is not kept
set_global_routing_layer_adjustment Metal2-Metal5 0.3
set routable [check_routability -allow_congestion -report_file $reports/congestion.rpt]
puts $summary "routable $routable"
close $summary

report_wns
report_tns
report_design_area
