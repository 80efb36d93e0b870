# Register bands beside each strip's pins

set block [ord::get_db_block]
set row_height 3.78

proc macro_box {block pattern} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            set box [$inst getBBox]
            return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
        }
    }
    error "regions: no macro matches $pattern"
}

proc on_rows {value} {
    expr {round($value / $::row_height) * $::row_height}
}

# Frame buffer 0 shares its channel: strip 0 pins face down, strip 1 pins face up.
lassign [macro_box $block *strip0*] x0 strip0_bottom x1 strip0_top
lassign [macro_box $block *strip1*] strip1_x0 strip1_bottom strip1_x1 strip1_top
set bands(strip0) [list $x0 [on_rows [expr {$strip0_bottom - $macro_halo - $region_depth}]] $x1 [on_rows [expr {$strip0_bottom - $macro_halo}]]]
set bands(strip1) [list $strip1_x0 [on_rows [expr {$strip1_top + $macro_halo}]] $strip1_x1 [on_rows [expr {$strip1_top + $macro_halo + $region_depth}]]]

# Frame buffer 1 along the south edge, pins up
foreach strip {strip2 strip3} {
    lassign [macro_box $block *${strip}*] x0 bottom x1 top
    set bands($strip) [list $x0 [on_rows [expr {$top + $macro_halo}]] $x1 [on_rows [expr {$top + $macro_halo + $region_depth}]]]
}

if {[lindex $bands(strip1) 3] >= [lindex $bands(strip0) 1]} {
    error "regions: the bands of strips 0 and 1 overlap in their channel"
}

foreach strip {strip0 strip1 strip2 strip3} {
    lassign $bands($strip) x0 y0 x1 y1
    if {$y1 - $y0 < $row_height} {
        error "regions: no room for the $strip band"
    }
    set region [odb::dbRegion_create $block ${strip}_band]
    odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region ${strip}_registers]
    set members 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [string match *${strip}* [$inst getName]]} {
            $group addInst $inst
            incr members
        }
    }
    puts "regions: $strip band $x0 $y0 $x1 $y1 with $members cells"
}
