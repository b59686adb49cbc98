source flow/setup.tcl
source flow/settings.tcl

read_stage_modes $build_dir/6_route.odb
set_parasitics
set_dont_use $settings(dont_use)
set block [ord::get_db_block]
set_false_path -to [get_ports {up_data[*] up_frame}]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
set file [open $report_dir/eco_before.txt w]
foreach {scene side} {func_slow max func_fast min shift_fast min} {
  puts $file [format "%-12s %s %8.3f ns" $scene $side [expr {[sta::worst_slack_scene $scene $side] * 1e9}]]
}
close $file

# hold on the routed design

# A delay cell goes in front of each pin that misses hold and has over the
# margin of setup slack, as after the tree. Only the nets whose pins change
# lose their wires, and the router then connects them again.
global_route -start_incremental
set delay_cell sg13g2_dlygate4sd3_1
set delay_count 0
set touched {}
for {set round 0} {$round < $settings(eco_rounds)} {incr round} {
  set endpoints [lmap path [find_timing_paths -path_delay min -scenes {func_fast shift_fast} \
    -slack_max $settings(hold_margin_eco) -group_path_count 2000 -endpoint_path_count 1] {
    get_property $path endpoint
  }]
  set pins {}
  foreach endpoint $endpoints {
    set setup_paths [find_timing_paths -path_delay max -scenes {func_slow shift_fast} -to $endpoint]
    if {[llength $setup_paths] == 0 || [get_property [lindex $setup_paths 0] slack] > $settings(setup_room_eco)} {
      lappend pins $endpoint
    }
  }
  if {[llength $pins] == 0} {
    break
  }
  foreach pin [lsort -unique $pins] {
    lappend touched [get_full_name [get_nets -of_objects $pin]]
    insert_buffer -buffer_cell $delay_cell -load_pins $pin \
      -buffer_name eco_delay_$delay_count -net_name eco_delay_net_$delay_count
    incr delay_count
  }
}
utl::info FLW 80 "$delay_count delay cells in $round rounds"

detailed_placement
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $settings(route_iterations) -verbose 1
set antenna_nets [check_antennas -report_file $report_dir/eco_antenna.txt]

write_db $build_dir/6_1_eco.odb.tmp
file rename -force $build_dir/6_1_eco.odb.tmp $build_dir/6_1_eco.odb

# reports
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
set violations 0
if {[file exists $report_dir/eco_drc.rpt]} {
  set file [open $report_dir/eco_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $file]]
  close $file
}
set file [open $report_dir/eco_summary.txt w]
puts $file [format "%-32s %10d" "delay cells" $delay_count]
puts $file [format "%-32s %10d" "DRC violations" $violations]
puts $file [format "%-32s %10d" "antenna nets" $antenna_nets]
foreach {scene side} {func_slow max func_fast min shift_fast min} {
  puts $file [format "%-32s %10.3f ns" "$scene $side" [expr {[sta::worst_slack_scene $scene $side] * 1e9}]]
}
close $file
