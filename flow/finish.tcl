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

# keep-out corner for the fill step, in microns
set core [$block getCoreArea]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set side [expr {round($settings(keepout_side) * $dbu)}]
set file [open $build_dir/keepout.txt w]
puts $file [lmap value [list [expr {[$core xMax] - $side}] [$core yMin] [$core xMax] [expr {[$core yMin] + $side}]] {
  expr {$value / double($dbu)}
}]
close $file
