source flow/setup.tcl
source flow/settings.tcl

# port budgets follow the tree, since every SDC is read with the tree built
read_stage_modes $build_dir/5_1_cts.odb
flow_design_rules
set_parasitics
set_dont_use $settings(repair_dont_use)
estimate_parasitics -placement

# With both corners in one session OpenSTA mixes their latencies on the
# forwarded up_clk (slow data against a fast strobe), so the uplink ports are
# cut here and judged by the one-corner reports instead.
set_false_path -to [get_ports {up_data[*] up_frame}]

# timing repair
repair_timing -setup -repair_tns 100 -setup_margin $settings(setup_margin_cts)

# The setup repair strung 20 rebuffer cells in a row (2.5 ns) on a baseline
# path of the fifth layout's first build, which then failed at global route.
# Such chains are removed and their nets repaired again before hold.
set block [ord::get_db_block]
source flow/eco_unchain.tcl
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100 -setup_margin $settings(setup_margin_cts)

# On the twenty-second layout the second setup repair strung 38 rebuffer cells
# between two gates 7 um apart in lane 0's hit stage (4.5 ns at the slow
# corner, -0.49 ns at the global route). Chains left by it go too.
source flow/eco_unchain.tcl
estimate_parasitics -placement
repair_design
repair_timing -hold -hold_margin $settings(hold_margin) -max_buffer_percent $settings(hold_buffer_percent)

# remaining hold misses

# repair_timing gives up (RSZ-0064) on SRAM inputs, whose clock comes from the
# tree's macro branch, on scan data inputs and synchronizers between branches
# of the tree, and on registers behind input pads. A delay cell goes in front
# of each failing pin with at least 1 ns of setup slack until its hold is met.
set delay_cell sg13g2_dlygate4sd3_1
set delay_count 0
for {set round 0} {$round < 6} {incr round} {
  set endpoints [lmap path [find_timing_paths -path_delay min -scenes {func_fast shift_fast} \
    -slack_max $settings(hold_margin) -group_path_count 1000 -endpoint_path_count 1] {
    get_property $path endpoint
  }]
  set pins {}
  foreach endpoint $endpoints {
    set setup_paths [find_timing_paths -path_delay max -scenes {func_slow shift_fast} -to $endpoint]
    if {[llength $setup_paths] == 0 || [get_property [lindex $setup_paths 0] slack] > 1.0} {
      lappend pins $endpoint
    }
  }
  if {[llength $pins] == 0} {
    break
  }
  foreach pin [lsort -unique $pins] {
    insert_buffer -buffer_cell $delay_cell -load_pins $pin \
      -buffer_name hold_delay_$delay_count -net_name hold_delay_net_$delay_count
    incr delay_count
  }
  estimate_parasitics -placement
}
utl::info FLW 70 "$delay_count delay cells ahead of pins that repair_timing left short of hold"

global_connect
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_checks -path_delay max -scenes func_slow -fields {slew cap fanout} > $report_dir/cts_setup.txt
report_checks -path_delay min -scenes {func_fast shift_fast} -fields {slew cap fanout} > $report_dir/cts_hold.txt

# clock arrival at the uplink divider and output flops
set file [open $report_dir/cts_uplink.txt w]
foreach pin [get_pins {*u_uplink.launch_reg/CLK *u_uplink.up_frame_reg/CLK *u_uplink.up_data*_reg/CLK}] {
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
  puts $file [format "%-48s %8.3f ns" [get_full_name $pin] [sta::time_sta_ui [$path arrival]]]
}
close $file

write_db $build_dir/5_cts.odb.tmp
file rename -force $build_dir/5_cts.odb.tmp $build_dir/5_cts.odb
