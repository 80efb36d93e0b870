# Setup slack of the correlator's read path at one corner: from the select
# ring and from the bank registers through the read multiplexers to the
# accumulators. Reads a database, the kit's libraries of one corner, its SPEF
# and a mode's SDC: READ_ODB, READ_KIT, READ_CORNER, READ_SPEF, READ_SDC.
# Run by 'make read-path' on the sign-off run. Fails when a group has no path
# or a negative slack.
foreach var {READ_ODB READ_KIT READ_CORNER READ_SPEF READ_SDC} {
    if {![info exists ::env($var)]} { puts "read_path: $var is not set"; exit 1 }
}
set kit $::env(READ_KIT)
set corner $::env(READ_CORNER)
set process [lindex [split $corner _] 0]
read_liberty $kit/platform/lib/sg13g2_stdcell_$corner.lib
foreach lib [lsort [glob -nocomplain $kit/sram/lib/*_${process}_*.lib]] { read_liberty $lib }
read_db $::env(READ_ODB)
read_spef $::env(READ_SPEF)
read_sdc $::env(READ_SDC)
set_propagated_clock [all_clocks]

# Start points by group, end points in every bin's accumulators
set correlator u_acquisition.u_correlator
set groups [dict create \
    select [get_cells $correlator.read_select*] \
    banks [get_cells $correlator.gen_bin*.u_bin.gen_bank*.line*]]
set ends [get_pins -of_objects [get_cells $correlator.gen_bin*.u_bin.accumulator_*] -filter "direction == input"]
if {[llength $ends] == 0} { puts "read_path: no accumulator register found"; exit 1 }

set worst ""
dict for {group cells} $groups {
    if {[llength $cells] == 0} { puts "read_path: no register in group $group"; exit 1 }
    set starts [get_pins -of_objects $cells -filter "name == CLK"]
    set path [find_timing_paths -path_delay max -from $starts -to $ends -group_path_count 1]
    if {[llength $path] == 0} { puts "read_path: no path from group $group"; exit 1 }
    set slack [get_property $path slack]
    puts [format "%-7s %4d registers  worst setup %7.3f ns  %s -> %s" $group [llength $cells] $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
}
report_checks -path_delay max -from [get_pins -of_objects [dict get $groups select] -filter "name == CLK"] -to $ends \
    -fields {slew cap fanout} -digits 3
puts [format "worst %.3f ns" $worst]
if {$worst < 0} { puts "read_path: the read path misses setup"; exit 1 }
