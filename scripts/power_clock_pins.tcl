# Register power with the data held still: the share of each register's
# power that its clock pin alone draws on the workload.
# Reads a sign-off output folder (env SIGNOFF_DIR): its final database, typical
# SPEF, port loads and workload activity, as its power step does; then sets the
# activity of every register pin but the clock to none and writes each
# register's power (env OUT, a TSV).
set dir $::env(SIGNOFF_DIR)
set out $::env(OUT)
if {[catch {
    set libs [list]
    foreach line [split [exec grep {^set ::so::libs} $dir/power/power.tcl] \n] {
        set libs [lindex [regexp -inline {\[list (.*)\]} $line] 1]
    }
    if {$libs eq ""} { error "no library list in $dir/power/power.tcl" }
    foreach lib $libs { read_liberty [string trim $lib \"] }
    read_db $dir/layout/final.odb
    set spef $dir/parasitics/typ_1p20V_25C.spef
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
    set_cmd_units -time ns -capacitance pF -resistance kOhm
    source $dir/power/ports.sdc
    namespace eval ::so {}
    source $dir/activity/activity.tcl
    set table [open $out w]
    puts $table "instance\tcell\tclock_pin_w"
    set count 0
    foreach inst [sta::network_leaf_instances] {
        if {![regexp {^sg13g2_s?df} [get_property $inst ref_name]]} continue
        foreach pin [get_pins -of_objects $inst] {
            if {[$pin is_pwr_gnd] || [regexp {/CLK$} [get_full_name $pin]]} continue
            set name [string map {\\ {} / .} [get_full_name $pin]]
            set duty 0.5
            if {[info exists ::so::activity($name)]} { set duty [lindex $::so::activity($name) 1] }
            sta::set_power_pin_activity $pin 0 $duty
        }
        incr count
    }
    foreach inst [sta::network_leaf_instances] {
        if {![regexp {^sg13g2_s?df} [get_property $inst ref_name]]} continue
        set power [sta::instance_power $inst [sta::cmd_scene]]
        puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] [lindex $power 0]] \t]
    }
    close $table
    puts "REGISTERS $count"
} error]} { puts "Error: $error"; exit 1 }
puts "SCRIPT FINISHED"
