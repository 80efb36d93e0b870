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
puts "readback: [llength $names] port bits in the netlist, LEF and Liberty alike, linked in a chip top"
