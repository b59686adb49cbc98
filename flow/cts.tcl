source flow/setup.tcl
source flow/settings.tcl

read_stage $build_dir/4_place.odb
read_sdc $sdc_file
set_parasitics
set_dont_use $settings(dont_use)

set block [ord::get_db_block]

# The clock muxes pass core_clk only in test mode. Their core_clk inputs are
# kept off the tree and joined to its root afterwards, so that in shift the ADC
# and downlink domains do not start a whole core insertion late.
set root [[$block findInst u_pad_core_clk] findITerm p2c]
set root_net [$root getNet]
set test_inputs {}
foreach iterm [$root_net getITerms] {
  if {[string match *clock_mux* [[$iterm getInst] getName]]} {
    lappend test_inputs $iterm
    $iterm disconnect
  }
}
if {[llength $test_inputs] != 2} {
  utl::error FLW 30 "found [llength $test_inputs] clock mux inputs on core_clk, expected 2"
}

# clock trees for core_clk, adc_clk and dl_clk

# Liberty's fanout limit of 8 holds on clock nets too, so a leaf cluster
# takes at most eight sinks.
clock_tree_synthesis \
  -root_buf $settings(cts_root_buffer) \
  -buf_list $settings(cts_buffers) \
  -sink_clustering_enable \
  -sink_clustering_size $settings(cts_cluster_size) \
  -sink_clustering_max_diameter $settings(cts_cluster_diameter) \
  -distance_between_buffers $settings(cts_buffer_distance) \
  -balance_levels \
  -repair_clock_nets
set_propagated_clock [all_clocks]
foreach iterm $test_inputs {
  $iterm connect $root_net
}

estimate_parasitics -placement
detailed_placement

# reports
report_clock_skew -setup -scenes slow > $report_dir/cts_skew.txt
report_clock_skew -hold -scenes fast >> $report_dir/cts_skew.txt

write_db $build_dir/5_1_cts.odb.tmp
file rename -force $build_dir/5_1_cts.odb.tmp $build_dir/5_1_cts.odb
