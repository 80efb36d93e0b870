# Picture of the routed design with the ECO's new nets and spare cells in use
# highlighted

set kit $::env(TDMR_KIT)
set build $::env(TDMR_BUILD)
read_lef $kit/platform/lef/sg13g2_tech.lef
read_lef $kit/platform/lef/sg13g2_stdcell.lef
foreach lef [lsort [glob $kit/sram/lef/*.lef]] {
    read_lef $lef
}
read_def $build/final/tdmr.def

# Every net and spare cell that the ECO's record names
set nets {}
set cells {}
set record [open $build/route/reports/eco.txt]
foreach line [split [read $record] "\n"] {
    if {[regexp {^net (\S+)$} $line -> name] && [string match eco_* $name]} {
        lappend nets $name
    }
    if {[regexp {^spare (\S+) } $line -> name]} {
        lappend cells $name
    }
}
close $record

set picture [file normalize $build/final/eco.png]
set commands [list "gui::fit" "gui::set_display_controls {Misc/Scale bar} visible true"]
foreach name $nets {
    lappend commands "select -type Net -name $name -highlight 0"
}
foreach name $cells {
    lappend commands "select -type Inst -name $name -highlight 1"
}
lappend commands "save_image -width 1600 $picture"
gui::show [join $commands "; "] false
