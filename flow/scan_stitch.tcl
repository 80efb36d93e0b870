# Scan chains stitched by placement
# Each chain has one clock (chain_domains, from the floorplan settings), so no
# chain needs a lockup latch. The flops of a domain are taken in serpentine
# order over bands of the die and cut into that domain's chains.

set block [ord::get_db_block]
set db [ord::get_db]

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    error "scan_stitch: no clock port found for [[$iterm getInst] getName]"
}

proc is_synchronizer {inst} {
    foreach pattern $::synchronizer_patterns {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# A synchronizer's first stage takes its D input from anything but another stage.
proc is_first_stage {inst} {
    if {![is_synchronizer $inst]} {
        return 0
    }
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [is_synchronizer [$iterm getInst]]} {
            return 0
        }
    }
    return 1
}

# A chain ends on a flop that reset clears, so scan_out is known after reset in
# functional mode, and never on a synchronizer's first stage. Timing-driven
# placement has already buffered the tie net, so the reset pin is traced back
# through buffers and inverters.
proc can_end_chain {inst} {
    if {[is_first_stage $inst]} {
        return 0
    }
    set net [[$inst findITerm RESET_B] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[$iterm getInst] getMaster]
                set source [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 1
        }
        set name [$driver getName]
        if {[string match sg13g2_tie* $name]} {
            return 0
        }
        if {![string match sg13g2_buf_* $name] && ![string match sg13g2_inv_* $name]} {
            return 1
        }
        set net [[$source findITerm A] getNet]
    }
    return 0
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# Flops by domain, in serpentine order
set band [ord::microns_to_dbu $band_height]
set flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    dict lappend flops [clock_port [$inst findITerm CLK]] [list $row $key $inst]
}
foreach domain [dict keys $flops] {
    if {$domain ni $chain_domains} {
        error "scan_stitch: flops on $domain, which has no chain"
    }
}

set chain 0
foreach domain [lsort -unique $chain_domains] {
    set ordered [lmap entry [lsort -integer -index 1 [lsort -integer -index 0 [dict get $flops $domain]]] {lindex $entry 2}]
    set chains [llength [lsearch -all $chain_domains $domain]]
    set first_chain [lsearch $chain_domains $domain]
    set count [llength $ordered]
    for {set part 0} {$part < $chains} {incr part} {
        set index [expr {$first_chain + $part}]
        set start [expr {$part * $count / $chains}]
        set end [expr {($part + 1) * $count / $chains - 1}]
        set members [lrange $ordered $start $end]

        # Chain end
        set last [expr {[llength $members] - 1}]
        if {![can_end_chain [lindex $members $last]]} {
            for {set other [expr {$last - 1}]} {$other >= 0} {incr other -1} {
                if {[can_end_chain [lindex $members $other]]} break
            }
            if {$other < 0} {
                error "scan_stitch: chain $index has no flop with a reset to end on"
            }
            set moved [lindex $members $other]
            set members [linsert [lreplace $members $other $other] end $moved]
        }

        # Stitch
        set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
        [[lindex $members 0] findITerm SCD] connect $scan_in
        for {set position 1} {$position <= $last} {incr position} {
            set previous [lindex $members [expr {$position - 1}]]
            [[lindex $members $position] findITerm SCD] connect [output_net $previous]
        }

        # Scan output, tied low in the RTL, now on the last flop's output
        set port [$block findBTerm "scan_out\[$index\]"]
        set tied [$port getNet]
        $port connect [output_net [lindex $members $last]]
        foreach iterm [$tied getITerms] {
            $iterm disconnect
        }
        odb::dbNet_destroy $tied

        puts "scan_stitch: chain $index on $domain with [llength $members] flops"
        incr chain
    }
}

# Tie cells left without a load
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                incr loads
            }
        }
    }
    if {$loads == 0} {
        odb::dbInst_destroy $inst
    }
}

# Every scan input must be in a chain
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]] && [[$inst findITerm SCD] getNet] eq "NULL"} {
        error "scan_stitch: [$inst getName] is in no chain"
    }
}
