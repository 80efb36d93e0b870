# Setup and hold of every clock gate's enable, and each gate's distance from
# its registers, one corner and mode a session.
# Reads a database, the kit's libraries of one corner, that corner's SPEF and
# a mode's SDC: GATES_ODB, GATES_KIT, GATES_CORNER, GATES_SPEF, GATES_SDC.
# Run by 'make gate-timing' on the sign-off run. Prints one line per gate and
# a final "worst" line; fails when a gate's enable has no check.
foreach var {GATES_ODB GATES_KIT GATES_CORNER GATES_SPEF GATES_SDC} {
    if {![info exists ::env($var)]} { puts "gate_timing: $var is not set"; exit 1 }
}
set kit $::env(GATES_KIT)
set corner $::env(GATES_CORNER)
set process [lindex [split $corner _] 0]
read_liberty $kit/platform/lib/sg13g2_stdcell_$corner.lib
foreach lib [lsort [glob -nocomplain $kit/sram/lib/*_${process}_*.lib]] { read_liberty $lib }
read_db $::env(GATES_ODB)
read_spef $::env(GATES_SPEF)
read_sdc $::env(GATES_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set worst_setup ""
set worst_hold ""
set farthest 0
set count 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set pin [get_pins -of_objects [get_cells $name] -filter "name == GATE"]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e10 || abs($hold) > 1e10} {
        puts "gate_timing: $name has no enable check ($setup, $hold)"
        exit 1
    }

    # Distance to the centre of the registers behind the gate, through the tree's buffers
    set sum_x 0
    set sum_y 0
    set sinks 0
    set pending [list [[$inst findITerm GCLK] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
            set load [$iterm getInst]
            if {$load eq $inst} continue
            if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
                lappend pending [[$load findITerm X] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lassign [$load getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr sinks
            }
        }
    }
    lassign [$inst getLocation] gate_x gate_y
    set distance 0.0
    if {$sinks > 0} {
        set distance [ord::dbu_to_microns [expr {abs($sum_x / $sinks - $gate_x) + abs($sum_y / $sinks - $gate_y)}]]
    }
    puts [format "%-70s setup %7.3f  hold %7.3f  %5d registers  %7.1f um" $name $setup $hold $sinks $distance]
    if {$worst_setup eq "" || $setup < $worst_setup} { set worst_setup $setup; set worst_setup_gate $name }
    if {$worst_hold eq "" || $hold < $worst_hold} { set worst_hold $hold; set worst_hold_gate $name }
    if {$distance > $farthest} { set farthest $distance; set farthest_gate $name }
    incr count
}
if {$count == 0} { puts "gate_timing: no clock gate in the design"; exit 1 }
puts [format "worst setup %.3f ns at %s" $worst_setup $worst_setup_gate]
puts [format "worst hold %.3f ns at %s" $worst_hold $worst_hold_gate]
puts [format "farthest %.1f um from its registers' centre: %s" $farthest $farthest_gate]
puts "gates $count"
