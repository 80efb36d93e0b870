# Buffers and inverters behind tie cells at size 4 at least, spare cells aside
# Setup repair buffers the tie nets that hold unused resets high, but the
# router's timer takes them for constants and checks no slew on them, while
# sign-off does. A weak cell there can leave a slow edge on a long net.

set block [ord::get_db_block]
set database [ord::get_db]
set resized 0
set pending {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
        }
    }
}
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst isDoNotTouch]} continue
        set name [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv)_(\d+)$} $name -> kind size]} continue
        if {$size < 4} {
            $inst swapMaster [$database findMaster sg13g2_${kind}_4]
            incr resized
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}
puts "tie trees: $resized cells resized"
