# One SDC file of the package, read alone on the block's netlist
# Run as: openroad -no_init -exit scripts/readback_sdc.tcl, with READBACK_KIT,
# READBACK_NETLIST, READBACK_CORNER and READBACK_SDC set

set kit $::env(READBACK_KIT)
set corner $::env(READBACK_CORNER)
set process [lindex [split $corner _] 0]

if {[catch {
    read_liberty $kit/platform/lib/sg13g2_stdcell_$corner.lib
    foreach lib [lsort [glob $kit/sram/lib/*_${process}_*.lib]] {
        read_liberty $lib
    }
    read_verilog $::env(READBACK_NETLIST)
    link_design tdmr
} message]} {
    puts "readback_sdc: FAIL the netlist does not link: $message"
    exit 1
}

if {[catch {
    read_sdc $::env(READBACK_SDC)
    set clocks [llength [all_clocks]]
} message]} {
    puts "readback_sdc: FAIL $::env(READBACK_SDC): $message"
    exit 1
}
if {$clocks != 3} {
    puts "readback_sdc: FAIL $::env(READBACK_SDC) defines $clocks clocks, not 3"
    exit 1
}
puts "readback_sdc: $::env(READBACK_SDC) read alone with $clocks clocks"
