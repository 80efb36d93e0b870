# The block's LEF abstract and one Liberty view, read as a chip top would read them
# Run as: openroad -no_init -exit scripts/readback_views.tcl, with READBACK_TECH_LEF,
# READBACK_LEF, READBACK_LIBERTY, READBACK_TOP (netlist) and READBACK_PORTS set

set block tdmr
set failures 0

proc fail {text} {
    global failures
    puts "readback: FAIL $text"
    incr failures
}

if {[catch {
    read_lef $::env(READBACK_TECH_LEF)
    read_lef $::env(READBACK_LEF)
    read_liberty $::env(READBACK_LIBERTY)
    read_verilog $::env(READBACK_TOP)
    link_design chip
} message]} {
    puts "readback: FAIL the views do not load and link: $message"
    exit 1
}

set master [[ord::get_db] findMaster $block]
if {$master eq "NULL"} {
    puts "readback: FAIL no LEF macro $block"
    exit 1
}
if {[$master getType] ne "BLOCK"} {
    fail "LEF macro $block is of class [$master getType], not BLOCK"
}
set cell [sta::find_liberty_cell $block]
if {$cell eq "NULL"} {
    puts "readback: FAIL no Liberty cell $block"
    exit 1
}

# The L: obstructions and the overlap cover it, and nothing reaches the notch,
# the northeast quarter of the bounding box
set width [$master getWidth]
set height [$master getHeight]
set notch [list [expr {$width / 2}] [expr {$height / 2}] $width $height]
set l_area [expr {$width * $height * 3 / 4}]
foreach box [$master getObstructions] {
    set layer [expr {[$box getTechLayer] eq "NULL" ? "OVERLAP" : [[$box getTechLayer] getName]}]
    set x0 [expr {max([$box xMin], 0)}]
    set y0 [expr {max([$box yMin], 0)}]
    set x1 [expr {min([$box xMax], $width)}]
    set y1 [expr {min([$box yMax], $height)}]
    if {$x0 < [lindex $notch 2] && $x1 > [lindex $notch 0] && $y0 < [lindex $notch 3] && $y1 > [lindex $notch 1]} {
        fail "an obstruction on $layer reaches into the notch"
    }
    if {$x1 > $x0 && $y1 > $y0} {
        dict incr covered $layer [expr {($x1 - $x0) * ($y1 - $y0)}]
    }
}
foreach layer {OVERLAP Metal1 Metal2 Metal3 Metal4 Metal5} {
    if {![info exists covered] || ![dict exists $covered $layer] || [dict get $covered $layer] < $l_area} {
        fail "the obstructions on $layer do not cover the L"
    }
}

# Port bits of the netlist in LEF and Liberty
array set lef_direction {INPUT input OUTPUT output INOUT inout}
set channel [open $::env(READBACK_PORTS)]
set names {}
foreach line [split [read $channel] \n] {
    if {$line eq ""} continue
    lassign $line name direction
    lappend names $name
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        fail "$name is missing from the LEF"
    } elseif {$lef_direction([$mterm getIoType]) ne $direction} {
        fail "$name is [string tolower [$mterm getIoType]] in the LEF and $direction in the netlist"
    }
    set port [$cell find_liberty_port $name]
    if {$port eq "NULL"} {
        fail "$name is missing from the Liberty view"
    } elseif {[sta::liberty_port_direction $port] ne $direction} {
        fail "$name is [sta::liberty_port_direction $port] in the Liberty view and $direction in the netlist"
    }
    set pin [get_pins -quiet u_$block/$name]
    if {[llength $pin] != 1} {
        fail "$name of the instance did not link"
    }
}
close $channel

# Nothing in the views that the netlist lacks
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {$name ni $names} {
        fail "$name is in the LEF but not in the netlist"
    }
}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
            set member [$members next]
            if {[$member name] ni $names} {
                fail "[$member name] is in the Liberty view but not in the netlist"
            }
        }
        $members finish
    } elseif {![$port is_pwr_gnd] && [$port name] ni $names} {
        fail "[$port name] is in the Liberty view but not in the netlist"
    }
}
$ports finish

if {$failures} {
    puts "readback: $failures failures in $::env(READBACK_LEF) and $::env(READBACK_LIBERTY)"
    exit 1
}
puts "readback: [llength $names] port bits in the netlist, LEF and Liberty alike, linked in a chip top; obstructions over the L, none in the notch"
