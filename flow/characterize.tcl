# Port arcs of the routed block at one corner and mode, timed as sign-off times them

set kit $::env(VIEW_KIT)
set corner $::env(VIEW_CORNER)
set process [lindex [split $corner _] 0]

read_lef $kit/platform/lef/sg13g2_tech.lef
read_lef $kit/platform/lef/sg13g2_stdcell.lef
foreach lef [lsort [glob $kit/sram/lef/*.lef]] {
    read_lef $lef
}
read_liberty $kit/platform/lib/sg13g2_stdcell_$corner.lib
foreach lib [lsort [glob $kit/sram/lib/*_${process}_*.lib]] {
    read_liberty $lib
}
read_def $::env(VIEW_DEF)
read_spef $::env(VIEW_SPEF)

# A Liberty arc counts from the clock edge at the block's pin, so the port
# delays of the mode's constraints are taken against the clock itself, not
# against the registers' mean arrival.
proc at_mean_arrival {clock} {
    return [list -clock $clock]
}
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

set clock_ports [get_ports {clk adc_clk hclk}]
set inputs {}
foreach port [all_inputs] {
    if {[lsearch -exact {clk adc_clk hclk} [get_full_name $port]] < 0} {
        lappend inputs $port
    }
}
set outputs [all_outputs]
set out [open $::env(VIEW_OUT) w]

proc ns {seconds} {
    return [format %.5f [expr {$seconds * 1e9}]]
}

# Worst check of each capture clock, role and side, from the ends of one search
proc worst_checks {ends} {
    set worst [dict create]
    foreach end $ends {
        if {![$end is_check]} {
            continue
        }
        if {[[$end target_clk_edge] transition] ne "^"} {
            error "[get_full_name [$end pin]]: check on a falling clock edge"
        }
        set key [list [get_name [$end target_clk]] [$end check_role] [$end min_max]]
        if {![dict exists $worst $key] || [$end slack] < [[dict get $worst $key] slack]} {
            dict set worst $key $end
        }
    }
    return $worst
}

# Points of the tables, and points between them where the tables are
# checked; each is tag:clock_slew:data_slew:load (ns and pF).
proc between {values share} {
    set result {}
    foreach low [lrange $values 0 end-1] high [lrange $values 1 end] {
        lappend result [format %.4f [expr {$low + ($high - $low) * $share}]]
    }
    return $result
}

set clock_slews $::env(VIEW_CLOCK_SLEWS)
set data_slews $::env(VIEW_DATA_SLEWS)
set loads $::env(VIEW_LOADS)
set points {}
if {$::env(VIEW_POINTS) eq "slews"} {
    # Slews that the constraints' drivers make at the ports, for the point "sdc"
    foreach port [concat [get_ports {clk adc_clk hclk}] $inputs] {
        set slews {}
        foreach side {max min} {
            foreach edge {rise fall} {
                lappend slews [get_property $port slew_${side}_$edge]
            }
        }
        puts $out "[get_full_name $port] $slews"
    }
} elseif {$::env(VIEW_POINTS) eq "sdc"} {
    # The ports at the slews of the constraints' drivers and at their loads,
    # the operating point of sign-off. The drivers' own delay into the pin is
    # left out, since the chip's timing counts its own driver.
    set slew_file [open $::env(VIEW_SLEWS)]
    while {[gets $slew_file line] >= 0} {
        lassign $line name max_rise max_fall min_rise min_fall
        set port [get_ports $name]
        set_input_transition -max -rise $max_rise $port
        set_input_transition -max -fall $max_fall $port
        set_input_transition -min -rise $min_rise $port
        set_input_transition -min -fall $min_fall $port
    }
    close $slew_file
    foreach rule $::env(VIEW_SDC_LOADS) {
        lassign [split $rule =] pattern value
        foreach port [get_ports -quiet $pattern] {
            if {[get_property $port direction] eq "output"} {
                set_load $value $port
            }
        }
    }
    lappend points sdc:::
} else {
    # The grid, and the points halfway between its lines: along the clock
    # slew, along the data slew and load, and at the centre of each cell
    set clock_halves [between $clock_slews 0.5]
    set data_halves [between $data_slews 0.5]
    set load_halves [between $loads 0.5]
    foreach data_slew [concat $data_slews $data_halves] load [concat $loads $load_halves] {
        set on_grid [expr {[lsearch -exact $loads $load] >= 0}]
        foreach clock_slew [concat $clock_slews $clock_halves] {
            set on_clock [expr {[lsearch -exact $clock_slews $clock_slew] >= 0}]
            set tag [lindex {centre data_half clock_half grid} [expr {2 * $on_grid + $on_clock}]]
            lappend points $tag:$clock_slew:$data_slew:$load
        }
    }

    # Points drawn at random over the tables, evenly on a log scale, which the
    # tables' margins do not see, so that the check has points of its own.
    # Three share each load, since a new load costs a new reading of the
    # parasitics.
    proc draw {values} {
        set low [expr {log([lindex $values 0])}]
        set high [expr {log([lindex $values end])}]
        return [format %.4f [expr {exp($low + rand() * ($high - $low))}]]
    }
    expr {srand(29)}
    for {set index 0} {$index < 8} {incr index} {
        set load [draw $loads]
        for {set draw_index 0} {$draw_index < 3} {incr draw_index} {
            lappend points random:[draw $clock_slews]:[draw $data_slews]:$load
        }
    }
}

set previous_clock_slew ""
set previous_load ""
set known [dict create]
foreach point $points {
    lassign [split $point :] tag clock_slew data_slew load
    if {$tag ne "sdc"} {
        set_input_transition $clock_slew $clock_ports
        set_input_transition $data_slew $inputs

        # A load set after the first timing is timed as the old one until the
        # parasitics are read again.
        if {$load ne $previous_load} {
            set_load $load $outputs
            read_spef $::env(VIEW_SPEF)
            set previous_load $load
        }
    }

    # Setup, hold, recovery and removal at the inputs. A search from each port
    # is slow, so after the first point a port whose search gave one check a
    # side reads that check's slack off the port itself.
    foreach port $inputs {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            if {[dict exists $known $name $edge]} {
                foreach check [dict get $known $name $edge] {
                    lassign $check clock role side launch
                    set slack [get_property $port slack_${side}_$edge]
                    if {$side eq "max"} {
                        set value [expr {[get_property [get_clocks $clock] period] - $launch - $slack}]
                    } else {
                        set value [expr {$launch - $slack}]
                    }
                    if {$tag eq "sdc"} {
                        set clock_slew [get_property [lindex [get_property [get_clocks $clock] sources] 0] slew_${side}_rise]
                        set data_slew [get_property $port slew_${side}_$edge]
                    }
                    puts $out "$tag $name $clock $role $edge $clock_slew $data_slew [format %.5f $value]"
                }
                continue
            }
            set ends [find_timing_paths -${edge}_from $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1]
            set worst [worst_checks $ends]
            set sides {}
            set checks {}
            dict for {key end} $worst {
                lassign $key clock role side
                lappend sides $side
                set start [lindex [get_property $end points] 0]
                set launch [get_property $start arrival]
                lappend checks [list $clock $role $side $launch]
                if {$side eq "max"} {
                    set value [expr {[get_property [get_clocks $clock] period] - $launch - [$end slack] * 1e9}]
                } else {
                    set value [expr {$launch - [$end slack] * 1e9}]
                }
                if {$tag eq "sdc"} {
                    set clock_slew [get_property [lindex [get_property [get_clocks $clock] sources] 0] slew_${side}_rise]
                    set data_slew [get_property $port slew_${side}_$edge]
                }
                puts $out "$tag $name $clock $role $edge $clock_slew $data_slew [format %.5f $value]"
            }
            if {[llength $ends] == [dict size $worst] && [llength [lsort -unique $sides]] == [llength $sides]} {
                dict set known $name $edge $checks
            }
        }
    }

    # Clock to output, late and early, with the output's slew
    foreach port $outputs {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            set ends [find_timing_paths -${edge}_to $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1]
            foreach end $ends {
                if {![$end is_output_delay]} {
                    continue
                }
                set side [$end min_max]
                set clock [get_name [get_property $end startpoint_clock]]
                set kind [expr {$side eq "max" ? "late" : "early"}]
                set slew [get_property $port slew_${side}_$edge]
                if {$tag eq "sdc"} {
                    set clock_slew [get_property [lindex [get_property [get_clocks $clock] sources] 0] slew_${side}_rise]
                    set load [format %.5f [expr {[sta::port_ext_pin_cap $port $side] * 1e12}]]
                }
                puts $out "$tag $name $clock $kind $edge $clock_slew $load [ns [$end data_arrival_time]] $slew"
            }
        }
    }

    # Once for each clock slew: insertion delay and shortest period of each
    # clock, port paths left out. The period is read only at the table's
    # sharpest input slew.
    if {$clock_slew ne $previous_clock_slew && $tag ne "sdc"} {
        set previous_clock_slew $clock_slew
        foreach clock [all_clocks] {
            set name [get_name $clock]
            set period [get_property $clock period]
            foreach edge {rise fall} {
                set edge_time [expr {$edge eq "rise" ? 0.0 : $period / 2.0}]
                set latest ""
                set earliest ""
                foreach pin [all_registers -clock $clock -clock_pins] {
                    set late [get_property $pin arrival_max_$edge]
                    set early [get_property $pin arrival_min_$edge]
                    if {$late eq "" || $early eq ""} {
                        continue
                    }
                    if {$latest eq "" || $late > $latest} {
                        set latest $late
                    }
                    if {$earliest eq "" || $early < $earliest} {
                        set earliest $early
                    }
                }
                puts $out "$tag $name $name insertion $edge $clock_slew [format %.5f [expr {$latest - $edge_time}]] [format %.5f [expr {$earliest - $edge_time}]]"
            }

            # Shortest period between the clock's own registers and memories
            if {$tag eq "grid" && $data_slew == [lindex $data_slews 0]} {
                puts $out "$tag $name $name period rise $clock_slew [ns [sta::find_clk_min_period $clock 0]]"
            }
        }
    }
    flush $out
}
close $out
puts "characterize: [llength $points] points in $::env(VIEW_OUT)"
