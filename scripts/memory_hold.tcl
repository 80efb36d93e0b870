# Worst hold slack into the SRAM macros' input pins, one corner a session.
# Reads a database, the kit's libraries of one corner, that corner's SPEF and
# the functional SDC: MEMHOLD_ODB, MEMHOLD_KIT, MEMHOLD_CORNER, MEMHOLD_SPEF,
# MEMHOLD_SDC. Run by 'make memory-hold' on the sign-off run.
# Prints one line per macro and a final "worst" line; fails when no macro
# input pin has a hold check.
foreach var {MEMHOLD_ODB MEMHOLD_KIT MEMHOLD_CORNER MEMHOLD_SPEF MEMHOLD_SDC} {
    if {![info exists ::env($var)]} { puts "memory_hold: $var is not set"; exit 1 }
}
set kit $::env(MEMHOLD_KIT)
set corner $::env(MEMHOLD_CORNER)
set process [lindex [split $corner _] 0]
read_liberty $kit/platform/lib/sg13g2_stdcell_$corner.lib
set macro_libs [lsort [glob -nocomplain $kit/sram/lib/*_${process}_*.lib]]
if {[llength $macro_libs] != 2} { puts "memory_hold: [llength $macro_libs] macro libraries at $corner, 2 expected"; exit 1 }
foreach lib $macro_libs { read_liberty $lib }
read_db $::env(MEMHOLD_ODB)
read_spef $::env(MEMHOLD_SPEF)
read_sdc $::env(MEMHOLD_SDC)
set_propagated_clock [all_clocks]
set worst ""
set count 0
foreach inst [get_cells -hierarchical *u_macro] {
    set name [get_full_name $inst]
    set pins [get_pins -of_objects $inst -filter "direction == input"]
    set path [find_timing_paths -path_delay min -to $pins -group_path_count 1]
    if {[llength $path] == 0} { continue }
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    puts [format "%-60s %8.3f ns  %s" $name $slack $endpoint]
    incr count
    if {$worst eq "" || $slack < $worst} { set worst $slack; set worst_end $endpoint }
}
if {$count != 6} { puts "memory_hold: $count macros with a hold check, 6 expected"; exit 1 }
puts [format "worst %.3f ns at %s" $worst $worst_end]
