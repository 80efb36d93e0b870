# Clock arrival at the registers of each clock on the routed block, one corner
# a session, with the SDC that the timing views are written from (no driving
# cell on the clock ports). Set CLOCKS_KIT, CLOCKS_CORNER, CLOCKS_DEF,
# CLOCKS_SPEF and CLOCKS_SDC. Prints the lowest, highest and mean arrival for
# clk, adc_clk and hclk, and how many clock pins have no arrival; fails when a
# clock reaches no register.
foreach var {CLOCKS_KIT CLOCKS_CORNER CLOCKS_DEF CLOCKS_SPEF CLOCKS_SDC} {
    if {![info exists ::env($var)]} { puts "clock_arrivals: $var is not set"; exit 1 }
}
set kit $::env(CLOCKS_KIT)
set corner $::env(CLOCKS_CORNER)
set process [lindex [split $corner _] 0]
read_liberty $kit/platform/lib/sg13g2_stdcell_$corner.lib
foreach lib [lsort [glob $kit/sram/lib/*_${process}_*.lib]] { read_liberty $lib }
read_lef $kit/platform/lef/sg13g2_tech.lef
read_lef $kit/platform/lef/sg13g2_stdcell.lef
foreach lef [lsort [glob $kit/sram/lef/*.lef]] { read_lef $lef }
read_def $::env(CLOCKS_DEF)
read_spef $::env(CLOCKS_SPEF)
read_sdc $::env(CLOCKS_SDC)
if {[llength [all_clocks]] != 3} { puts "clock_arrivals: the SDC defines [llength [all_clocks]] clocks, not 3"; exit 1 }
set_propagated_clock [all_clocks]
foreach clock {clk adc_clk hclk} {
    set pins [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock==1"]
    set low 1e9; set high -1e9; set sum 0.0; set count 0; set none 0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        # a pin that no clock edge reaches reads as minus infinity (on this
        # block the six SRAMs' BIST clock pins, which are tied)
        if {$arrival eq "" || $arrival < -1000} { incr none; continue }
        set low [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {$count == 0} { puts "clock_arrivals: $clock reaches no register"; exit 1 }
    puts [format "%s at %s: %d register clock pins, %.3f to %.3f ns, mean %.3f ns; %d without an arrival" \
        $clock $corner $count $low $high [expr {$sum / $count}] $none]
}
