# Placed design: macros legal, every supply pin on the grid

set block [ord::get_db_block]
set die [$block getDieArea]
set problems {}

# Macros fixed, inside the die and apart
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        lappend problems "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend problems "macro [$inst getName] leaves the die"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        lappend problems "macro [$inst getName] has orientation [$inst getOrient]"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend problems "macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

# Supply pins
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open
            if {$open <= 5} {
                lappend problems "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
}
if {$open > 5} {
    lappend problems "[expr {$open - 5}] more supply pins are unconnected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend problems "grid of $net: $message"
    }
}

if {[llength $problems]} {
    foreach problem $problems {
        puts "checks: $problem"
    }
    error "checks: [llength $problems] problems in the placed design"
}
puts "checks: [llength $macros] macros legal, every supply pin connected"
