source flow/setup.tcl
source flow/settings.tcl
source flow/guides.tcl

read_stage_modes $build_dir/5_cts.odb
flow_design_rules
set_parasitics
set_dont_use $settings(repair_dont_use)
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

# The tree's non-default rules are dropped, because the global router spends
# its congestion iterations with them and then drops them itself (GRT-0273).
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# global route
foreach {layer adjustment} $settings(routing_adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $settings(signal_layers)

# The router reads each SRAM layer's obstruction as one box over the macro,
# while the detailed router finds the real gaps between the SRAM's Metal4
# straps. A few gcells left over the column are therefore allowed.
global_route -congestion_iterations $settings(congestion_iterations) -allow_congestion \
  -congestion_report_file $report_dir/route_congestion.rpt -verbose

# repair on the global routes
estimate_parasitics -global_routing
set file [open $report_dir/global_route_before.txt w]
foreach {scene side} {func_slow max func_fast min shift_fast min} {
  puts $file [format "%-12s %s %8.3f ns" $scene $side [expr {[sta::worst_slack_scene $scene $side] * 1e9}]]
}
close $file
# The routed wires come out longer than the global routes, and the sign-off's
# via resistance is higher than the estimate's: a buf_1 that passed here
# drove 505 fF with a 3.2 ns slew after detailed routing. Repair therefore
# keeps margins on slew, capacitance and setup.
repair_design -slew_margin $settings(slew_margin_route) -cap_margin $settings(cap_margin_route)
repair_timing -setup -setup_margin $settings(setup_margin_route)

# Hold is left to the stage after detailed routing. Each hold buffer here
# reroutes its net, and the repair had not finished 1,536 endpoints in ten
# minutes on one thread.
detailed_placement

# On the second layout the incremental global route began only after the
# legalization that follows repair, so the cells that legalization moved (up
# to 151 um) kept their old guides: 39 nets had a pin more than a gcell away
# from them. The detailed router routed those nets outside their guides,
# across the SRAMs on Metal5 against its direction, and 11 of the 13 nets in
# its 129 shorts to the straps there were among them. The whole design is
# therefore routed again.
global_route -congestion_iterations $settings(congestion_iterations) -allow_congestion \
  -congestion_report_file $report_dir/route_congestion_repair.rpt -verbose

# Every net's pins must lie in its guides (flow/guides.tcl).
lassign [guide_check $block] stale unguided
utl::info FLW 97 "[llength $stale] nets with a pin more than a gcell outside their guides, [llength $unguided] nets without guides"
set file [open $report_dir/global_route_guides.txt w]
puts $file "nets with a pin more than a gcell outside their guides: [llength $stale]"
puts $file [join $stale \n]
puts $file "nets without guides: [llength $unguided]"
puts $file [join $unguided \n]
close $file
if {[llength $stale] > 0} {
  utl::error FLW 98 "[llength $stale] nets have a pin more than a gcell outside their guides"
}

# Antenna repair is left out. With overflow left on the global routes, the
# incremental reroute after 337 diodes had not ended after eight minutes, as
# in the pass before. The diodes at the SRAM pins stay, and the routed
# design's antenna check gives what is left.
check_placement -verbose
write_db $build_dir/6_0_global.odb.tmp
file rename -force $build_dir/6_0_global.odb.tmp $build_dir/6_0_global.odb

# reports
estimate_parasitics -global_routing
report_checks -path_delay max -scenes func_slow -fields {slew cap fanout} > $report_dir/global_route_setup.txt
report_checks -path_delay min -scenes {func_fast shift_fast} -fields {slew cap fanout} > $report_dir/global_route_hold.txt
set file [open $report_dir/global_route_summary.txt w]
puts $file [format "%-32s %10.3f ns" "setup WNS, func, slow" [expr {[sta::worst_slack_scene func_slow max] * 1e9}]]
puts $file [format "%-32s %10.3f ns" "hold WNS, func, fast" [expr {[sta::worst_slack_scene func_fast min] * 1e9}]]
puts $file [format "%-32s %10.3f ns" "hold WNS, shift, fast" [expr {[sta::worst_slack_scene shift_fast min] * 1e9}]]
close $file
