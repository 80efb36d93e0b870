# Scan flops in place of the plain ones
# OpenROAD's scan_replace crashes on this kit once the grid exists, so the flops
# are swapped on the database, before the grid is built. SCD is left open until
# the chains are stitched after the first placement.

set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan_swap: $swapped flops swapped"

# Clock gates open in shift
# Synthesis ties the test enable of the gates it infers low, which would stop
# their registers' chain in shift mode, so every gate's test enable goes to
# scan_en, as the RTL's own gates have it.
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set test_enable [$inst findITerm SCE]
    if {[$test_enable getNet] eq $scan_enable} continue
    set old_net [$test_enable getNet]
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates

    # Drop the tie cell left without a load
    if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
        odb::dbInst_destroy [[lindex [$old_net getITerms] 0] getInst]
        odb::dbNet_destroy $old_net
    }
}
puts "scan_swap: $gates clock gates moved to scan_en"

# No plain flop or latch may be left
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(df|dl[hl])} $master]} {
        error "scan_swap: [$inst getName] keeps $master"
    }
}
