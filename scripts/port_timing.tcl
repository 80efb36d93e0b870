# Worst paths from and to the stream and AHB ports of the routed block, at one corner
# Run as: openroad -no_init -exit scripts/port_timing.tcl, with PORT_TIMING_KIT, PORT_TIMING_DEF,
# PORT_TIMING_CORNER, PORT_TIMING_SPEF, PORT_TIMING_SDC and PORT_TIMING_OUT set

set kit $::env(PORT_TIMING_KIT)
set corner $::env(PORT_TIMING_CORNER)
set process [lindex [split $corner _] 0]

if {[catch {
    read_lef $kit/platform/lef/sg13g2_tech.lef
    read_lef $kit/platform/lef/sg13g2_stdcell.lef
    foreach lef [lsort [glob $kit/sram/lef/*.lef]] {
        read_lef $lef
    }
    read_liberty $kit/platform/lib/sg13g2_stdcell_$corner.lib
    foreach lib [lsort [glob $kit/sram/lib/*_${process}_*.lib]] {
        read_liberty $lib
    }
    read_def $::env(PORT_TIMING_DEF)
    read_spef $::env(PORT_TIMING_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(PORT_TIMING_SDC)

    # One JSON report a port and side, each after a line that names them
    set out [open $::env(PORT_TIMING_OUT) w]
    set inputs [get_ports {out_ready hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
    set outputs [get_ports {out_valid out_data[*] hreadyout hresp hrdata[*] irq}]
    foreach port $inputs {
        foreach side {max min} {
            puts $out "port [get_full_name $port] input $side"
            with_output_to_variable text [list report_checks -from $port -path_delay $side -format json]
            puts $out $text
        }
    }
    foreach port $outputs {
        foreach side {max min} {
            puts $out "port [get_full_name $port] output $side"
            with_output_to_variable text [list report_checks -to $port -path_delay $side -format json]
            puts $out $text
        }
    }
    close $out
} message]} {
    puts "port_timing: $message"
    exit 1
}
puts "port_timing: [llength $inputs] inputs and [llength $outputs] outputs in $::env(PORT_TIMING_OUT)"
