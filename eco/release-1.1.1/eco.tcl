# Release 1.1.1: phase clear and phasor reset of the correlator bins, made
# from spare cells on the routed database of release 1.1. Only the changed
# nets are routed again.

source flow/corners.tcl

set release $::env(TDMR_RELEASE_BUILD)
read_db $release/route/tdmr.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl

set stage route
set reports $build/$stage/reports
file mkdir $reports
set block [ord::get_db_block]
set max_fanout 8

# Lookups
# Names are matched without the escapes that the database keeps in them.
proc insts_matching {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {$found eq {}} {
        error "eco: no instance matches $pattern"
    }
    return $found
}

proc centre {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [$inst getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc load_count {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr loads
        }
    }
    return $loads
}

# The free spare of one of the given kinds nearest to a point. A spare
# leaves the spare set, and the repair's keep-out, once it is taken.
set used_spares {}
proc take_spare {kinds point} {
    lassign $point x y
    set best NULL
    set best_distance 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_\w+_([a-z0-9]+)$} [$inst getName] -> kind]} continue
        if {$kind ni $kinds || $inst in $::used_spares} continue
        lassign [$inst getLocation] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "eco: no free spare of kind $kinds"
    }
    lappend ::used_spares $best
    $best setDoNotTouch 0
    return $best
}

# Pin moves: every net that gains or loses a pin is routed again.
set rerouted {}
proc attach {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        odb::dbITerm_disconnect $iterm
        if {$old ni $::rerouted} {
            lappend ::rerouted $old
        }
    }
    odb::dbITerm_connect $iterm $net
    if {$net ni $::rerouted} {
        lappend ::rerouted $net
    }
    if {[$iterm isInputSignal] && [load_count $net] > $::max_fanout} {
        error "eco: [$net getName] would drive [load_count $net] pins"
    }
}

proc new_net {name driver pin} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    attach $driver $pin $net
    return $net
}

# Registers of the change
set bins_running [insts_matching {^u_acquisition\.u_correlator\.bins_running\$}]
set bin_gate [insts_matching {^u_acquisition\.u_correlator\.gen_bin\[1\]\.gen_gated\.u_gate\.u_cell$}]
set clear_peak [insts_matching {^u_acquisition\.u_search\.clear_peak\$}]
set phasors [insts_matching {^u_acquisition\.u_correlator\.gen_bin\[\d+\]\.u_bin\.bin_(sin|cos)\[\d+\]\$}]
puts "eco: [llength $phasors] phasor registers"

global_route -start_incremental

# Phase clear
# The gated bins' clock gate opens on bins_running's D or Q, so the bins also
# see the idle edge on which bins_running sets, while their phase clears.
set running_next [pin_net $bins_running D]
set running [pin_net $bins_running Q]
set enable_nor [take_spare nor2 [$bins_running getLocation]]
attach $enable_nor A $running_next
attach $enable_nor B $running
set gate_enable_n [new_net eco_bins_gate_enable_n $enable_nor Y]

lassign [$enable_nor getLocation] nor_x nor_y
lassign [$bin_gate getLocation] gate_x gate_y
set enable_inv [take_spare inv [list [expr {($nor_x + $gate_x) / 2}] [expr {($nor_y + $gate_y) / 2}]]]
attach $enable_inv A $gate_enable_n
set gate_enable [new_net eco_bins_gate_enable $enable_inv Y]
attach $bin_gate GATE $gate_enable

# Phasor reset
# phasor_rst_n = NOT (clear_peak AND NOT test_mode) comes from a NAND2 root
# near the phasor registers. Five leaves beside the registers buffer it and
# drive eight reset pins each, the library's fanout limit: spare XOR2 and MUX2
# cells with their other inputs left on their ties.
set phasor_centre [centre $phasors]
set root [take_spare nand2 $phasor_centre]
set test_inv [take_spare inv [$root getLocation]]

set test_nets [list [[$block findBTerm test_mode] getNet]]
for {set index 0} {$index < [llength $test_nets]} {incr index} {
    foreach iterm [[lindex $test_nets $index] getITerms] {
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || ![$iterm isInputSignal]} continue
        lappend test_nets [pin_net $inst X]
    }
}
lassign [$test_inv getLocation] inv_x inv_y
set test_net NULL
foreach net $test_nets {
    if {[load_count $net] >= $max_fanout} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - $inv_x) + abs($y - $inv_y)}]
        if {$test_net eq "NULL" || $distance < $test_distance} {
            set test_net $net
            set test_distance $distance
        }
    }
}
attach $test_inv A $test_net
set test_mode_n [new_net eco_test_mode_n $test_inv Y]

attach $root A [pin_net $clear_peak Q]
attach $root B $test_mode_n
set phasor_reset [new_net eco_phasor_reset $root Y]

set ordered [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}}} $phasors]
set leaf_index 0
for {set first 0} {$first < [llength $ordered]} {incr first $max_fanout} {
    set group [lrange $ordered $first [expr {$first + $max_fanout - 1}]]
    set leaf [take_spare {xor2 mux2} [centre $group]]
    if {[[$leaf getMaster] getName] eq "sg13g2_mux2_1"} {
        attach $leaf A0 $phasor_reset
    } else {
        attach $leaf A $phasor_reset
    }
    set leaf_net [new_net eco_phasor_reset$leaf_index $leaf X]
    foreach register $group {
        attach $register RESET_B $leaf_net
    }
    incr leaf_index
}

# Routes of the changed nets
# The wires of every net that gained or lost a pin are removed, so no old
# wire ends on a pin of another net.
foreach net $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-Metal5 0.05
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# Antennas are mended with metal bridges alone, which add no cell.
if {[check_antennas -report_file $reports/antenna_first.rpt] > 0} {
    repair_antennas sg13g2_antennanp -jumper_only
    detailed_route -output_drc $reports/route_drc_antennas.rpt -verbose 1
}
check_antennas -report_file $reports/antenna.rpt

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# Record of the change
set record [open $reports/eco.txt w]
puts $record "spares used [llength $used_spares]"
foreach inst $used_spares {
    lassign [$inst getLocation] x y
    puts $record "spare [$inst getName] [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}
puts $record "nets rerouted [llength $rerouted]"
foreach net $rerouted {
    puts $record "net [$net getName]"
}
close $record

write_db $build/route/tdmr.odb
write_def $build/route/tdmr.def
