source flow/setup.tcl
source flow/settings.tcl

read_stage_modes $build_dir/6_0_global.odb
set_parasitics
set block [ord::get_db_block]

# With both corners in one session OpenSTA mixes their latencies on the
# forwarded up_clk (slow data against a fast strobe), so the uplink outputs
# are cut here. The sign-off times them with one corner loaded, and so does
# make report-modes.
set_false_path -to [get_ports {up_data[*] up_frame}]

# detailed route
set_routing_layers -signal $settings(signal_layers)
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $settings(route_iterations) -verbose 1
set antenna_nets [check_antennas -report_file $report_dir/route_antenna.txt]

write_db $build_dir/6_route.odb.tmp
file rename -force $build_dir/6_route.odb.tmp $build_dir/6_route.odb

# reports
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
report_checks -path_delay max -scenes func_slow -fields {slew cap fanout} > $report_dir/route_setup.txt
report_checks -path_delay min -scenes {func_fast shift_fast} -fields {slew cap fanout} > $report_dir/route_hold.txt
report_design_area > $report_dir/route_area.txt

set violations 0
if {[file exists $report_dir/route_drc.rpt]} {
  set file [open $report_dir/route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $file]]
  close $file
}
set file [open $report_dir/route_summary.txt w]
puts $file [format "%-32s %10d" "DRC violations" $violations]
puts $file [format "%-32s %10d" "antenna nets" $antenna_nets]
puts $file [format "%-32s %10.3f ns" "setup WNS, func, slow" [expr {[sta::worst_slack_scene func_slow max] * 1e9}]]
puts $file [format "%-32s %10.3f ns" "hold WNS, func, fast" [expr {[sta::worst_slack_scene func_fast min] * 1e9}]]
puts $file [format "%-32s %10.3f ns" "hold WNS, shift, fast" [expr {[sta::worst_slack_scene shift_fast min] * 1e9}]]
close $file
