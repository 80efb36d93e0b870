# Memories at their origins from the outline, found by master and instance name

set block [ord::get_db_block]
foreach name {strip0 strip1 strip2 strip3 bank0 bank1} {
    lassign $macro_origin($name) master x y orientation
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match *${name}* [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macros: [llength $found] instances of $master match *${name}*"
    }
    set inst [lindex $found 0]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts "macros: [$inst getName] at $x $y $orientation"
}

# Every block instance must have a place
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
        error "macros: [$inst getName] ([[$inst getMaster] getName]) has no place in the floorplan"
    }
}
