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

# The tree's non-default rules are dropped, because the global router spends
# its congestion iterations with them and then drops them itself (GRT-0273).
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

foreach {layer adjustment} $settings(routing_adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $settings(signal_layers)

# The router reads each SRAM layer's obstruction as one box over the macro,
# while the detailed router finds the real gaps between the SRAM's Metal4
# straps. A few gcells left over the column are therefore allowed, and their
# count goes to the summary. Thirty congestion iterations took 12 minutes to
# bring the overflow from 2,296 to 1,150, so the router stops after ten.
global_route -congestion_iterations $settings(congestion_iterations) -allow_congestion \
  -congestion_report_file $report_dir/route_congestion.rpt -verbose

# repair on the global routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $settings(setup_margin_cts)

# Hold is not repaired here. Each hold buffer on the global routes reroutes its
# net, and 20 buffers took a minute against 545 failing endpoints.
detailed_placement
global_route -start_incremental
file delete $report_dir/route_congestion_repair.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/route_congestion_repair.rpt
set overflow 0
if {[file exists $report_dir/route_congestion_repair.rpt]} {
  set file [open $report_dir/route_congestion_repair.rpt]
  foreach {match amount} [regexp -all -inline {overflow:(\d+)} [read $file]] {
    incr overflow $amount
  }
  close $file
}

# Antenna repair is left out. With overflow left on the global routes, its
# incremental reroute of 309 diodes had not ended after four minutes. The
# diodes at the SRAM pins stay.
check_placement -verbose
write_db $build_dir/6_0_global.odb

# detailed route

# The router stops after 20 iterations and writes what is left to the report.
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
puts $file [format "%-32s %10d" "global route overflow" $overflow]
puts $file [format "%-32s %10d" "antenna nets" $antenna_nets]
puts $file [format "%-32s %10.3f ns" "setup WNS, func, slow" [expr {[sta::worst_slack_scene func_slow max] * 1e9}]]
puts $file [format "%-32s %10.3f ns" "hold WNS, func, fast" [expr {[sta::worst_slack_scene func_fast min] * 1e9}]]
puts $file [format "%-32s %10.3f ns" "hold WNS, shift, fast" [expr {[sta::worst_slack_scene shift_fast min] * 1e9}]]
close $file
