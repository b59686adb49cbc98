source flow/setup.tcl
source flow/settings.tcl
source flow/guides.tcl

# Clock slew repair on the routed design, after the repair rounds: reads
# 6_3_eco.odb and writes 6_4_eco.odb.
#
# The sixth layout's routed database, extracted by the sign-off, had three
# register clock pins over 110 ps at the typical corner, all on one net of
# the tree builder: clknet_6_26_0_core_clk_pad_regs, whose sg13g2_buf_16
# stood beside its parent while its sinks (three leaf buffers and three
# registers) lay 450 to 700 um away, so two registers saw 168.3 ps against
# the limit of 150 ps. Here every clock net with a register clock pin over
# the threshold below is split: the sinks nearer to those pins' centre than
# to the net's driver move to a copy of the driver, placed at their centre
# and driven from the driver's own input net, so that they stay at the same
# level of the tree. Setup and hold are then repaired as in the last repair
# of each round, and only the changed nets are routed again.

# 15 ps below the specification's 150 ps, for the extraction of the final
# database after fill
set clock_slew_threshold 0.135

# The procedures of the repair rounds (flow/eco.tcl): only its proc commands
# are evaluated, no round is run.
proc eco_procedures {} {
  set file [open flow/eco.tcl]
  set text [read $file]
  close $file
  set command ""
  set count 0
  foreach line [split $text \n] {
    append command $line \n
    if {[info complete $command]} {
      if {[regexp {^\s*proc\s} $command]} {
        uplevel #0 $command
        incr count
      }
      set command ""
    }
  }
  foreach name {extract_to_sta snapshot legalize_changes add_diodes connections route_again} {
    if {[info procs ::$name] eq ""} {
      utl::error FLW 105 "flow/eco.tcl defines no procedure $name"
    }
  }
  return $count
}
eco_procedures

set eco eco4
set eco_input 6_3_eco
set eco_output 6_4_eco

read_stage_modes $build_dir/$eco_input.odb
set spef_targets {func_slow slow func_fast fast shift_fast fast}
set rc_scale {slow 1.12 fast 0.88}
flow_design_rules
sta::set_analysis_type_cmd on_chip_variation
set_parasitics
set_dont_use $settings(repair_dont_use)
set block [ord::get_db_block]

# With both corners in one session OpenSTA mixes their latencies on the
# forwarded up_clk (slow data against a fast strobe), so the uplink outputs
# are cut here, as in the repair rounds. The sign-off times them with one
# corner loaded, and so does make report-modes.
set_false_path -to [get_ports {up_data[*] up_frame}]

# typical-corner clock slew of a database, from its unscaled extraction
proc clock_slew {name} {
  global report_dir clock_slew_threshold
  set log $report_dir/${name}_clock_slew.log
  if {[catch {exec env ODB=$::env(ECO_ODB) SPEF=$report_dir/$name.spef LIMIT=$clock_slew_threshold \
      OUT=$report_dir/${name}_clock_slew.txt openroad -no_init -threads 1 -exit flow/clock_slew.tcl >& $log}]} {
    utl::error FLW 106 "clock slew report of $name failed, see $log"
  }
  set file [open $report_dir/${name}_clock_slew.txt]
  set lines [split [string trim [read $file]] \n]
  close $file
  utl::info FLW 107 "$name: [lindex $lines 0]"
  return [lmap line [lrange $lines 1 end] {split $line \t}]
}

set ::env(ECO_ODB) $build_dir/$eco_input.odb
extract_to_sta ${eco}_before $build_dir/$eco_input.odb
set over [clock_slew ${eco}_before]
set setup_before [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold_before [expr {[sta::worst_slack_cmd min] * 1e9}]

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc split_slow_nets {over} {
  global block
  set flagged [dict create]
  foreach row $over {
    lassign $row slew pin_name inst_name term_name net_name
    set iterm [[$block findInst $inst_name] findITerm $term_name]
    dict lappend flagged $net_name $iterm
  }
  set split 0
  dict for {net_name iterms} $flagged {
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$driver getInst] eq "NULL"
        || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
      utl::warn FLW 108 "$net_name has slow register clock pins, but no buffer drives it"
      continue
    }
    set buffer [$driver getInst]
    set input_net [[$buffer findITerm A] getNet]
    if {[llength [$input_net getITerms]] > 8} {
      utl::warn FLW 109 "$net_name has slow register clock pins, but its driver's net is full"
      continue
    }
    lassign [$driver getAvgXY] found x y
    set origin [list $x $y]
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
    set moved {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {[distance [list $x $y] $centre] < [distance [list $x $y] $origin]} {
        lappend moved $iterm
      }
    }
    set name [$buffer getName]_slew
    set copy [odb::dbInst_create $block [$buffer getMaster] $name]
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $input_net
    set output [lindex [lmap iterm [$copy getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    $output connect $copy_net
    set sum_x 0
    set sum_y 0
    foreach iterm $moved {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
    $copy setPlacementStatus PLACED
    utl::info FLW 110 "$net_name: [llength $iterms] slow register clock pins, [llength $moved] sinks moved to $name"
    incr split
  }
  global_connect
  return $split
}

foreach {layer adjustment} $settings(routing_adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $settings(signal_layers)

set placed [snapshot]
set pins [connections]
global_route -start_incremental
set split [split_slow_nets $over]
utl::info FLW 111 "$split clock nets split for slew"

# the new nets have no extraction, so the last repair of each round, on the
# calibrated estimate of every net, follows
estimate_parasitics -placement
repair_timing -setup -setup_margin $settings(setup_margin_eco)
repair_timing -hold -hold_margin $settings(hold_margin_eco) -max_buffer_percent $settings(hold_buffer_percent)
legalize_changes $placed
global_route -end_incremental -allow_congestion
route_again ${eco}_0 $placed $pins

# diodes for antennas that the new routes bring, as in the repair rounds
set antenna_rounds 1
while {$antenna_rounds < $settings(antenna_rounds) && [check_antennas -report_file $report_dir/${eco}_antenna_$antenna_rounds.txt] > 0} {
  set placed [snapshot]
  set pins [connections]
  global_route -start_incremental
  set diodes [add_diodes $report_dir/${eco}_antenna_$antenna_rounds.txt $antenna_rounds]
  utl::info FLW 87 "round $antenna_rounds: $diodes antenna diodes"
  legalize_changes $placed
  global_route -end_incremental -allow_congestion
  route_again ${eco}_$antenna_rounds $placed $pins
  incr antenna_rounds
}
set antenna_nets [check_antennas -report_file $report_dir/${eco}_antenna.txt]

write_db $build_dir/$eco_output.odb.tmp
file rename -force $build_dir/$eco_output.odb.tmp $build_dir/$eco_output.odb

# reports
set ::env(ECO_ODB) $build_dir/$eco_output.odb
extract_to_sta ${eco}_after $build_dir/$eco_output.odb
set over_after [clock_slew ${eco}_after]
report_checks -path_delay max -fields {slew cap fanout} > $report_dir/${eco}_setup.txt
report_checks -path_delay min -fields {slew cap fanout} > $report_dir/${eco}_hold.txt
set violations [drc_count $report_dir/${eco}_[expr {$antenna_rounds - 1}]_drc.rpt]
set file [open $report_dir/${eco}_summary.txt w]
puts $file [format "%-40s %10d" "clock nets split" $split]
puts $file [format "%-40s %10d" "register clock pins over threshold, after" [llength $over_after]]
puts $file [format "%-40s %10d" "DRC violations" $violations]
puts $file [format "%-40s %10d" "antenna nets" $antenna_nets]
puts $file [format "%-40s %10.3f ns" "setup WNS before" $setup_before]
puts $file [format "%-40s %10.3f ns" "setup WNS after" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $file [format "%-40s %10.3f ns" "hold WNS before" $hold_before]
puts $file [format "%-40s %10.3f ns" "hold WNS after" [expr {[sta::worst_slack_cmd min] * 1e9}]]
close $file
if {[llength $over_after] > 0} {
  utl::warn FLW 112 "[llength $over_after] register clock pins still over [expr {$clock_slew_threshold * 1e3}] ps at the typical corner"
}
