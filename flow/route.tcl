source flow/setup.tcl
source flow/settings.tcl

read_stage_modes $build_dir/5_cts.odb
set_parasitics
set_dont_use $settings(dont_use)
set block [ord::get_db_block]

# the forwarded clock is judged one corner at a time, as after the tree
set_false_path -to [get_ports {up_data[*] up_frame}]

# The SRAM abstract has no antenna figures, so a net across its edge can break
# the rule in the GDS while check_antennas passes. A diode goes beside every
# SRAM input and beside every gate that an SRAM output drives.
set diode_master [[ord::get_db] findMaster $settings(antenna_cell)]
set diode_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set targets [list $iterm]
    } else {
      set targets [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    }
    foreach target $targets {
      lassign [$target getAvgXY] found x y
      set diode [odb::dbInst_create $block $diode_master antenna_$diode_count]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr diode_count
    }
  }
}
utl::info FLW 50 "$diode_count antenna diodes at the SRAM pins"
global_connect
detailed_placement
check_placement -verbose

# global route
foreach {layer adjustment} $settings(routing_adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $settings(signal_layers)
global_route -congestion_iterations 50 -congestion_report_file $report_dir/route_congestion.rpt -verbose

# repair on the global routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $settings(setup_margin_cts)
repair_timing -hold -hold_margin $settings(hold_margin) -max_buffer_percent $settings(hold_buffer_percent)
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repair.rpt

repair_antennas -iterations $settings(antenna_iterations) -ratio_margin $settings(antenna_margin)
check_placement -verbose

# detailed route
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $settings(route_iterations) -verbose 1
check_antennas -report_file $report_dir/route_antenna.txt

# reports
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
report_checks -path_delay max -scenes func_slow -fields {slew cap fanout} > $report_dir/route_setup.txt
report_checks -path_delay min -scenes {func_fast shift_fast} -fields {slew cap fanout} > $report_dir/route_hold.txt
report_design_area > $report_dir/route_area.txt

write_db $build_dir/6_route.odb.tmp
file rename -force $build_dir/6_route.odb.tmp $build_dir/6_route.odb
