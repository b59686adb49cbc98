source flow/setup.tcl
source flow/settings.tcl

read_stage $build_dir/6_route.odb
set block [ord::get_db_block]

# Plain fill only, because the kit's decap cells break M1.b next to some
# cells once routed.
filler_placement $settings(fill_cells)
global_connect
check_placement -verbose

write_db $build_dir/7_final.odb
file copy -force $build_dir/7_final.odb $build_dir/final.odb

# netlist without the physical cells, and the DEF for streaming
write_verilog -remove_cells $settings(fill_cells) $build_dir/final.v
write_def $build_dir/final.def
