source flow/setup.tcl
source flow/settings.tcl

read_stage $build_dir/6_4_eco.odb
set block [ord::get_db_block]

# Plain fill only, because the kit's decap cells break M1.b next to some
# cells once routed.
filler_placement $settings(fill_cells)

# The wells and implants of a cell reach 0.24 um past its outline, so the
# last micron of the rows that end at the keep-out takes no fill, and a
# logic cell there is reported.
set core [$block getCoreArea]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set keepout_x1 [expr {[$core xMax] - round($settings(keepout_side) * $dbu)}]
set keepout_y2 [expr {[$core yMin] + round($settings(keepout_side) * $dbu)}]
set strip_x1 [expr {$keepout_x1 - $dbu}]
set removed 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] <= $strip_x1 || [$box xMin] >= $keepout_x1 || [$box yMin] >= $keepout_y2
      || [$box yMax] <= [$core yMin]} {
    continue
  }
  if {[[$inst getMaster] getName] in $settings(fill_cells)} {
    odb::dbInst_destroy $inst
    incr removed
  } else {
    utl::warn FLW 90 "[$inst getName] ends within 1 um of the keep-out"
  }
}
utl::info FLW 91 "$removed fill cells left out beside the keep-out"
global_connect
check_placement -verbose

write_db $build_dir/7_final.odb
file copy -force $build_dir/7_final.odb $build_dir/final.odb

# netlist without the physical cells, and the DEF for streaming
write_verilog -remove_cells $settings(fill_cells) $build_dir/final.v
write_def $build_dir/final.def

# keep-out corner for the fill step, in microns
set side [expr {round($settings(keepout_side) * $dbu)}]
set file [open $build_dir/keepout.txt w]
puts $file [lmap value [list [expr {[$core xMax] - $side}] [$core yMin] [$core xMax] [expr {[$core yMin] + $side}]] {
  expr {$value / double($dbu)}
}]
close $file
