# Placement: first pass, scan stitching, final pass and legalization

source flow/setup.tcl

read_db $build/floorplan/tdmr.odb
read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use_cells
source $build/floorplan/outline.tcl

set placement_density 0.60

# First pass, for the order of the chains
global_placement -timing_driven -density $placement_density -random_seed 1
source flow/scan_stitch.tcl

# Port buffers
# buffer_ports passes over inputs under case analysis, so the test controls
# get theirs by hand.
buffer_ports -inputs -outputs -buffer_cell $buffer_cell
foreach port {scan_en test_mode} {
    insert_buffer -buffer_cell $buffer_cell -net $port -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Final pass with the chains
global_placement -incremental -timing_driven -density $placement_density -random_seed 1

# Clock gates at the centre of their registers
# The placer weighs a gate's output net of up to a thousand sinks as lightly
# as any other, so gates can end up by their enable logic; from the centre,
# the tree's branch behind each gate starts among its registers.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] eq $inst} continue
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr sinks
    }
    if {$sinks > 0} {
        $inst setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
    }
}

source flow/spares.tcl

# Electrical repair
# scan_en and test_mode are constants in the functional mode, so their nets
# would keep every load without -case_ports; this builds the scan_en tree.
estimate_parasitics -placement
repair_design -case_ports
set stage place
source flow/port_buffers.tcl

detailed_placement
check_placement -verbose
global_connect

source flow/reports.tcl

write_db $build/place/tdmr.odb
write_def $build/place/tdmr.def
write_verilog $build/place/tdmr.v

source flow/checks.tcl
