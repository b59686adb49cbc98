source flow/setup.tcl
source flow/settings.tcl

set ::clock_tree_built 1
read_stage $build_dir/6_route.odb
read_sdc $sdc_file
set_parasitics
set_dont_use $settings(dont_use)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set_false_path -to [get_ports {up_data[*] up_frame}]

# parasitics as the sign-off extracts them

# The sign-off gives each cut its own resistance (20 ohm on Via1 to Via4),
# far above the technology LEF's, and the routed clock and data nets then
# come out slower than any estimate. The values are set for the extraction
# only. extract_parasitics alone annotates nothing, so the result goes
# through a SPEF file.
proc extract_to_sta {name} {
  global tech settings platform_dir report_dir
  set saved {}
  foreach {layer ohms} $settings(cut_resistance) {
    set cut [$tech findLayer $layer]
    lappend saved $cut [$cut getResistance]
    $cut setResistance $ohms
  }
  extract_parasitics -ext_model_file $settings(rcx_rules)
  foreach {cut ohms} $saved {
    $cut setResistance $ohms
  }
  write_spef $report_dir/$name.spef
  read_spef $report_dir/$name.spef
}

define_process_corner -ext_model_index 0 X
extract_to_sta eco_before
set file [open $report_dir/eco_before.txt w]
puts $file [format "setup WNS %.3f ns, hold WNS %.3f ns" \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
close $file

# repair on the routed design
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set connected [dict create]
foreach net [$block getNets] {
  dict set connected [$net getName] [net_pins $net]
}
global_route -start_incremental
repair_design -slew_margin $settings(slew_margin_eco) -cap_margin $settings(cap_margin_eco)
repair_timing -setup -setup_margin $settings(setup_margin_eco)
repair_timing -hold -hold_margin $settings(hold_margin_eco) -max_buffer_percent $settings(hold_buffer_percent)
detailed_placement

# Only the nets of new, moved or resized cells, and the nets whose pins
# changed (a removed buffer joins two nets), lose their wires, and the router
# then connects them again.
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  if {![dict exists $connected $name] || [dict get $connected $name] ne [net_pins $net]} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] \
      && [dict get $placed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
utl::info FLW 80 "$touched nets rerouted"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $settings(route_iterations) -verbose 1

# antennas, with diodes on the routed nets and a detailed route after each round
set antenna_rounds 0
while {$antenna_rounds < 2 && [check_antennas]} {
  repair_antennas -ratio_margin 20
  detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $settings(route_iterations) -verbose 1
  incr antenna_rounds
}
set antenna_nets [check_antennas -report_file $report_dir/eco_antenna.txt]

write_db $build_dir/6_1_eco.odb.tmp
file rename -force $build_dir/6_1_eco.odb.tmp $build_dir/6_1_eco.odb

# reports
extract_to_sta eco_after
report_checks -path_delay max -fields {slew cap fanout} > $report_dir/eco_setup.txt
report_checks -path_delay min -fields {slew cap fanout} > $report_dir/eco_hold.txt
set violations 0
if {[file exists $report_dir/eco_drc.rpt]} {
  set file [open $report_dir/eco_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $file]]
  close $file
}
set file [open $report_dir/eco_summary.txt w]
puts $file [format "%-32s %10d" "nets rerouted" $touched]
puts $file [format "%-32s %10d" "DRC violations" $violations]
puts $file [format "%-32s %10d" "antenna rounds" $antenna_rounds]
puts $file [format "%-32s %10d" "antenna nets" $antenna_nets]
puts $file [format "%-32s %10.3f ns" "setup WNS, func" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $file [format "%-32s %10.3f ns" "hold WNS, func" [expr {[sta::worst_slack_cmd min] * 1e9}]]
close $file
