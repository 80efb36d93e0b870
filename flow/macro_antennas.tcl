# Diodes beside the memories' inputs and beside the gates that the memories drive
# The memories' LEF abstracts state no antenna areas, so the router's own
# repair cannot see a long net into or out of them. Each pin gets a diode
# nearby, and detailed_placement then finds it a legal site. Nets from tie
# cells are left alone, as the tie's own diffusion guards them, and a diode
# on each of their many pins would slow the reset edges that ties also drive.

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0

proc add_diode {block master net x y} {
    global diodes
    set diode [odb::dbInst_create $block $master macro_antenna_$diodes]
    incr diodes
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[[$iterm getMTerm] getName] eq "A_CLK"} continue
        if {[$iterm isInputSignal]} {
            set tied 0
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                    set tied 1
                }
            }
            if {$tied} continue
            set box [$iterm getBBox]
            add_diode $block $diode_master $net [$box xMin] [$box yMin]
            continue
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
            set box [[$load getInst] getBBox]
            add_diode $block $diode_master $net [$box xMax] [$box yMin]
        }
    }
}
puts "macro antennas: $diodes diodes"
global_connect
detailed_placement
