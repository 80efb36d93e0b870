# Spare cells for metal-only changes
# Clusters of seven spare cells stand on a grid over every free stretch of
# rows, the logic around the inner corner and the strips' channels alike.
# Their inputs are tied low, the flop's clock and reset too, and their outputs
# are left open. They are placed after global placement, so that they take no
# room from the logic, and kept from repair under names of their own
# (spare_ROW_COLUMN_KIND).

set block [ord::get_db_block]
set database [ord::get_db]
set spare_kinds {nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 inv sg13g2_inv_1 aoi22 sg13g2_a22oi_1
    xor2 sg13g2_xor2_1 mux2 sg13g2_mux2_1 flop sg13g2_dfrbpq_1}
set spare_tie sg13g2_tielo
set spare_tie_fanout 8

# One spare cell for about every 90 logic cells at placement, so that one
# per 100 still holds after repair adds its buffers
set logic_cells 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { incr logic_cells }
}
set clusters [expr {int(ceil($logic_cells / 90.0 / ([llength $spare_kinds] / 2)))}]

# Free rows: the L less the macros with their halos
set die_box [$block getDieArea]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [ord::microns_to_dbu [expr {$macro_halo + 5.0}]]
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
proc spare_site_free {x y} {
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 0 }
    }
    set notch_x [ord::microns_to_dbu $::notch_x]
    set notch_y [ord::microns_to_dbu $::notch_y]
    return [expr {!($x >= $notch_x && $y >= $notch_y)}]
}

# Grid pitch from the free area, one cluster a grid cell
set margin [ord::microns_to_dbu 20.0]
set width [expr {[$die_box xMax] - 2 * $margin}]
set height [expr {[$die_box yMax] - 2 * $margin}]
set probe [ord::microns_to_dbu 10.0]
set free 0
for {set x $margin} {$x < [$die_box xMax] - $margin} {incr x $probe} {
    for {set y $margin} {$y < [$die_box yMax] - $margin} {incr y $probe} {
        incr free [spare_site_free $x $y]
    }
}
set pitch [expr {int(sqrt(double($free) * $probe * $probe / $clusters))}]

# The band rows take their share first
set band_clusters 0
foreach region [$block getRegions] {
    if {![string match *_band [$region getName]]} continue
    set box [lindex [$region getBoundaries] 0]
    incr band_clusters [expr {int(ceil(double([$box xMax] - [$box xMin] - $pitch / 2) / $pitch))}]
}
set band_pitch $pitch
set pitch [expr {int(sqrt(double($free) * $probe * $probe / max(1, $clusters - $band_clusters)))}]

set tie_master [$database findMaster $spare_tie]
proc spare_cluster {prefix x y} {
    set block [ord::get_db_block]
    set database [ord::get_db]
    set inputs {}
    set offset 0
    foreach {kind master_name} $::spare_kinds {
        set master [$database findMaster $master_name]
        set inst [odb::dbInst_create $block $master ${prefix}_$kind]
        $inst setLocation [expr {$x + $offset}] $y
        $inst setPlacementStatus PLACED
        incr offset [expr {[$master getWidth] + [ord::microns_to_dbu 0.96]}]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
                lappend inputs [list $inst $mterm]
            }
        }
    }
    set tie_index 0
    for {set first 0} {$first < [llength $inputs]} {incr first $::spare_tie_fanout} {
        set tie [odb::dbInst_create $block $::tie_master ${prefix}_tie$tie_index]
        $tie setLocation [expr {$x + $offset}] $y
        $tie setPlacementStatus PLACED
        incr offset [expr {[$::tie_master getWidth] + [ord::microns_to_dbu 0.96]}]
        set net [odb::dbNet_create $block ${prefix}_low$tie_index]
        foreach mterm [$::tie_master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
                odb::dbITerm_connect [$tie findITerm [$mterm getName]] $net
            }
        }
        foreach input [lrange $inputs $first [expr {$first + $::spare_tie_fanout - 1}]] {
            lassign $input inst mterm
            odb::dbITerm_connect [$inst findITerm [$mterm getName]] $net
        }
        incr tie_index
    }
}

# Grid over the logic
set placed 0
set row 0
for {set y [expr {$margin + $pitch / 2}]} {$y < [$die_box yMax] - $margin} {incr y $pitch} {
    set column 0
    for {set x [expr {$margin + $pitch / 2}]} {$x < [$die_box xMax] - $margin} {incr x $pitch} {
        incr column
        if {![spare_site_free $x $y]} continue
        spare_cluster spare_${row}_${column} $x $y
        incr placed
    }
    incr row
}

# A row along each strip's register band, whose channel the grid can miss
foreach region [$block getRegions] {
    if {![string match *_band [$region getName]]} continue
    set box [lindex [$region getBoundaries] 0]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set column 0
    for {set x [expr {[$box xMin] + $band_pitch / 2}]} {$x < [$box xMax]} {incr x $band_pitch} {
        incr column
        spare_cluster spare_[string map {_band {}} [$region getName]]_${column} $x $y
        incr placed
    }
}
if {$placed == 0} {
    error "spares: no free grid point"
}

# Kept from repair; a kept flop stops the tree builder, so flops stay free.
set_dont_touch [get_cells -filter "ref_name != sg13g2_dfrbpq_1" spare_*]
set_dont_touch [get_nets spare_*]
puts "spares: $placed clusters of [expr {[llength $spare_kinds] / 2}] cells at a pitch of [ord::dbu_to_microns $pitch] um for $logic_cells cells"
