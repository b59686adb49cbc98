source flow/setup.tcl
source flow/settings.tcl

# The estimate of the stages before routing against the sign-off's extraction
# of one routed database, at the slow corner with OCV: wire capacitance of the
# signal and clock nets, worst slack and the worst 20 endpoints.
set ::clock_tree_built 1
set corners slow
read_stage $::env(ODB)
read_sdc $sdc_file
sta::set_analysis_type_cmd on_chip_variation
# the uplink outputs as in the flow's repair sessions
set_false_path -to [get_ports {up_data[*] up_frame}]
set output [open $::env(OUTPUT) w]

proc wire_caps {} {
  set scene [sta::cmd_scene]
  set signal 0.0
  set clock 0.0
  foreach net [get_nets -hierarchical *] {
    set cap [$net wire_capacitance $scene max]
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      set clock [expr {$clock + $cap}]
    } else {
      set signal [expr {$signal + $cap}]
    }
  }
  return [list [expr {$signal * 1e12}] [expr {$clock * 1e12}]]
}

proc record {name} {
  global output
  lassign [wire_caps] signal clock
  set wns [sta::worst_slack_cmd max]
  puts $output [format "%-28s wire C signal %8.1f pF  clock %6.1f pF  setup WNS %7.3f ns" \
    $name $signal $clock [sta::time_sta_ui $wns]]
  set ends [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
  foreach end [lrange $ends 0 19] {
    puts $output [format "  %8.3f  %s" [sta::time_sta_ui [$end slack]] [get_full_name [[$end vertex] pin]]]
  }
  flush $output
}

source $platform_dir/setRC.tcl
estimate_parasitics -placement
record "platform, placement"

source flow/settings/rc.tcl
calibrated_rc_slow slow
estimate_parasitics -placement
record "calibrated, placement"

if {[info exists ::env(GLOBAL)]} {
  foreach {layer adjustment} $settings(routing_adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set_routing_layers -signal $settings(signal_layers)
  global_route -congestion_iterations $settings(congestion_iterations) -allow_congestion
  source $platform_dir/setRC.tcl
  estimate_parasitics -global_routing
  record "platform, global route"
  calibrated_rc_slow slow
  estimate_parasitics -global_routing
  record "calibrated, global route"
}

read_spef $::env(SPEF)
record "sign-off extraction"
close $output
