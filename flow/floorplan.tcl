# Floorplan: outline, macros, scan flops, regions, pins and power grid

source flow/setup.tcl

read_verilog $build/synth/tdmr.v
link_design tdmr
read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# L-shaped die and core
# The die is the L itself, a polygon, so no row, pin or grid shape can reach
# the notch.
source $build/floorplan/outline.tcl
set die [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set left $core_margin_x
set bottom $core_margin_y
set right [expr {$die_width - $core_margin_x}]
set top [expr {$die_height - $core_margin_y}]
set inner_x [expr {$notch_x - $core_margin_x}]
set inner_y [expr {$notch_y - $core_margin_y}]
set core [list $left $bottom $right $bottom $right $inner_y $inner_x $inner_y $inner_x $top $left $top]
initialize_floorplan -die_area $die -core_area $core -site CoreSite

# Routing tracks on the cell grid
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

source flow/macros.tcl
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/scan_swap.tcl
source flow/regions.tcl
source $build/floorplan/pins.tcl
source flow/grid.tcl

# Notch keep-out on every routing and cut layer
# The die polygon already leaves the notch out, but the routers' grids span the
# bounding box, so obstructions and a placement blockage close it as well.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set notch_box [list [ord::microns_to_dbu $notch_x] [ord::microns_to_dbu $notch_y] \
    [ord::microns_to_dbu $die_width] [ord::microns_to_dbu $die_height]]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" || [$layer getType] eq "CUT"} {
        odb::dbObstruction_create $block $layer {*}$notch_box
    }
}
odb::dbBlockage_create $block {*}$notch_box

write_db $build/floorplan/tdmr.odb
write_def $build/floorplan/tdmr.def
