# Memory clock pins no later than the registers that drive them
# The tree balances a memory's clock pin with the registers around it, so it
# can arrive after the registers that launch its address and data, which
# eats into the memory's hold time. Each such pin is moved up to a tree net
# of its own gated branch that arrives early enough and has a free load.

set block [ord::get_db_block]
set memory_report [open $build/cts/reports/memory_clocks.rpt w]

proc clock_arrival {pin} {
    sta::find_timing_cmd 1
    set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $pin] vertices] 0] rise max]
    sta::time_sta_ui [$path arrival]
}

proc is_tree_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc net_loads {net} {
    expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set clock_iterm [$inst findITerm A_CLK]
    set clock_net [$clock_iterm getNet]

    # Launching registers
    set launch_pins {}
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
        if {[get_full_name $pin] eq "$name/A_CLK"} continue
        foreach start [get_fanin -to $pin -startpoints_only -flat] {
            if {[get_property $start is_port]} continue
            set clock_pins [get_pins -quiet [get_full_name [get_cells -of_objects $start]]/CLK]
            if {[llength $clock_pins]} {
                lappend launch_pins [get_full_name $clock_pins]
            }
        }
    }
    set launch_pins [lsort -unique $launch_pins]
    if {![llength $launch_pins]} {
        puts $memory_report "$name no launching registers"
        continue
    }
    set earliest [tcl::mathfunc::min {*}[lmap pin $launch_pins {clock_arrival $pin}]]
    set arrival [clock_arrival $name/A_CLK]
    if {$arrival <= $earliest} {
        puts $memory_report [format "%s A_CLK %.3f registers from %.3f, kept" $name $arrival $earliest]
        continue
    }

    # Root of the branch: up through tree buffers to a gate or the port
    set root $clock_net
    while {1} {
        set driver [net_driver $root]
        if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} break
        set root [[[$driver getInst] findITerm A] getNet]
    }

    # Nets of that branch with a free load, early enough, nearest first
    set pin_box [$clock_iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best NULL
    set best_distance 0
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [is_tree_buffer $load]} {
                lappend pending [[$load findITerm X] getNet]
            }
        }
        if {$net eq $clock_net || [net_loads $net] >= 8} continue
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        set driver_name [[$driver getInst] getName]/[[$driver getMTerm] getName]
        if {[clock_arrival $driver_name] > $earliest - 0.05} continue
        set driver_box [[$driver getInst] getBBox]
        set distance [expr {abs(([$driver_box xMin] + [$driver_box xMax]) / 2 - $pin_x) + abs(([$driver_box yMin] + [$driver_box yMax]) / 2 - $pin_y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        puts $memory_report [format "%s A_CLK %.3f registers from %.3f, no earlier net with room" $name $arrival $earliest]
        continue
    }
    $clock_iterm disconnect
    $clock_iterm connect $best
    estimate_parasitics -placement
    puts $memory_report [format "%s A_CLK %.3f registers from %.3f, moved to %s (%.0f um) arriving %.3f" \
        $name $arrival $earliest [$best getName] [ord::dbu_to_microns $best_distance] [clock_arrival $name/A_CLK]]
}
close $memory_report
