source flow/setup.tcl
source flow/settings.tcl
source flow/guides.tcl

# A round of repair reads the routed design, or the result of the round
# before, and writes 6_<round>_eco.odb; its reports start with the round's
# prefix (eco, eco2, ...).
set round 1
if {[info exists ::env(ECO_ROUND)]} {
  set round $::env(ECO_ROUND)
}
set eco_input [expr {$round == 1 ? "6_route" : "6_[expr {$round - 1}]_eco"}]
set eco_output 6_${round}_eco
set eco [expr {$round == 1 ? "eco" : "eco$round"}]

# The modes that the repair sees: func alone (both corners), or with
# ECO_MODES="func shift" also shift at the fast corner, as after the tree.
# The first round of the third layout saw func alone and left hold misses
# in shift (-0.105 ns on 24 crossings that are one clock there).
set eco_modes func
if {[info exists ::env(ECO_MODES)]} {
  set eco_modes $::env(ECO_MODES)
}
if {$eco_modes eq "func"} {
  set ::clock_tree_built 1
  read_stage $build_dir/$eco_input.odb
  read_sdc $sdc_file
  # each corner reads the extraction of its own RC corner
  set spef_targets {slow slow fast fast}
} elseif {$eco_modes eq "func shift"} {
  read_stage_modes $build_dir/$eco_input.odb
  set spef_targets {func_slow slow func_fast fast shift_fast fast}
} else {
  utl::error FLW 88 "unknown ECO_MODES $eco_modes"
}
flow_design_rules

# on-chip-variation analysis, as at sign-off
sta::set_analysis_type_cmd on_chip_variation
set_parasitics
set_dont_use $settings(repair_dont_use)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# With both corners in one session OpenSTA mixes their latencies on the
# forwarded up_clk (slow data against a fast strobe), so the uplink outputs
# are cut here. The sign-off times them with one corner loaded, and so does
# make report-modes.
set_false_path -to [get_ports {up_data[*] up_frame}]

# parasitics as the sign-off extracts them

# The sign-off gives each cut its own resistance (20 ohm on Via1 to Via4),
# and reads the slow corner with its maximum RC and the fast one with its
# minimum, the extracted capacitance scaled by 1.12 and 0.88 (the C_UNIT of
# its SPEF files). The extraction runs in a session of its own on the
# database as written (flow/extract.tcl).
set rc_scale {slow 1.12 fast 0.88}
proc extract_to_sta {name odb} {
  global report_dir rc_scale spef_targets
  set log $report_dir/${name}_extract.log
  if {[catch {exec env ODB=$odb SPEF=$report_dir/$name.spef \
      openroad -no_init -threads 1 -exit flow/extract.tcl >& $log}]} {
    utl::error FLW 83 "extraction of $odb failed, see $log"
  }
  set scaled {}
  foreach {target corner} $spef_targets {
    set file $report_dir/${name}_$corner.spef
    if {$corner ni $scaled} {
      lappend scaled $corner
      exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT [dict get $rc_scale $corner] PF/" $report_dir/$name.spef > $file
      if {[catch {exec grep -c -m1 "^\\*C_UNIT [dict get $rc_scale $corner] PF\$" $file}]} {
        utl::error FLW 84 "no capacitance unit to scale in $report_dir/$name.spef"
      }
    }
    read_spef -corner $target $file
  }
}

extract_to_sta ${eco}_before $build_dir/$eco_input.odb
set file [open $report_dir/${eco}_before.txt w]
puts $file [format "setup WNS %.3f ns, hold WNS %.3f ns" \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
close $file
report_checks -path_delay max -fields {slew cap fanout} > $report_dir/${eco}_before_setup.txt
report_checks -path_delay min -fields {slew cap fanout} > $report_dir/${eco}_before_hold.txt

# repair on the routed design

# The detailed router reads the wires of a routed design back wrongly: an
# incremental route after this repair began with 545,269 violations and
# still had 539,277 after its second pass, where the whole design routes
# clean from its guides in 16 minutes. Every wire is therefore removed after
# the changes and the design routed again from the guides, which the
# incremental global route refreshes for the changed nets. For the same
# reason antennas are mended with diodes ahead of that route, not by
# repair_antennas after it.
proc snapshot {} {
  set placed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $placed
}

# new and resized cells are legalized, the others stay where they are
proc legalize_changes {placed} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name]
        && [dict get $placed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# a diode beside every gate pin that check_antennas reports over its ratio
proc add_diodes {report diode_round} {
  global settings eco
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $settings(antenna_cell)]
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set pins {}
  set pin ""
  set violated 0
  foreach line [concat $lines [list "Net: end"]] {
    if {[regexp {^\s*(Net|Pin):\s+(\S+)} $line -> kind name]} {
      if {$pin ne "" && $violated} {
        lappend pins $pin
      }
      set pin [expr {$kind eq "Pin" ? $name : ""}]
      set violated 0
    } elseif {[string match *(VIOLATED)* $line]} {
      set violated 1
    }
  }
  set count 0
  foreach pin [lsort -unique $pins] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 85 "antenna report names an unknown pin $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    lassign [$iterm getAvgXY] found x y
    set diode [odb::dbInst_create $block $master antenna_${eco}_${diode_round}_$count]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    incr count
  }
  global_connect
  return $count
}

# Only the nets of new, moved or resized cells, and nets whose pins changed,
# lose their wires, and the router resumes on the rest. Where that route
# ends with violations, every wire goes and the design is routed again from
# its guides, as the earlier rounds did.
proc connections {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  return $pins
}

proc drc_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {^violation type} [read $file]]
  close $file
  return $count
}

proc route_again {name placed pins} {
  global settings report_dir
  set block [ord::get_db_block]
  lassign [guide_check $block] stale unguided
  utl::info FLW 81 "[llength $stale] nets with a pin more than a gcell outside their guides, [llength $unguided] without guides"
  if {[llength $stale] > 0} {
    utl::warn FLW 82 "stale guides after the incremental global route, so the whole design is routed globally again"
    global_route -congestion_iterations $settings(congestion_iterations) -allow_congestion \
      -congestion_report_file $report_dir/${name}_congestion.rpt
    lassign [guide_check $block] stale unguided
    if {[llength $stale] > 0} {
      utl::error FLW 86 "[llength $stale] nets keep stale guides: [lrange $stale 0 9]"
    }
  }

  # changed nets
  set changed [dict create]
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[dict exists $placed $inst_name]
        && [dict get $placed $inst_name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
      }
    }
  }
  dict for {net_name net_pins} [connections] {
    if {![dict exists $pins $net_name] || [dict get $pins $net_name] ne $net_pins} {
      dict set changed $net_name [$block findNet $net_name]
    }
  }
  set removed 0
  dict for {net_name net} $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  utl::info FLW 79 "[dict size $changed] changed nets, $removed of them lose their wires"
  detailed_route -output_drc $report_dir/${name}_drc.rpt -droute_end_iter $settings(route_iterations) -verbose 1
  set violations [drc_count $report_dir/${name}_drc.rpt]
  if {$violations == 0} {
    return
  }

  utl::warn FLW 78 "$violations violations after the incremental route, so every net is routed again"
  set removed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  utl::info FLW 80 "$removed nets routed again"
  detailed_route -output_drc $report_dir/${name}_drc.rpt -droute_end_iter $settings(route_iterations) -verbose 1
}

# A clock net whose sinks lie on both sides of the SRAM column crosses it
# through a pair channel, about 900 um of wire from one buffer: on the third
# layout three such leaf nets gave clock slews up to 335 ps at the typical
# corner (limit 150 ps). With ECO_CLOCK_SPLIT=1 the sinks on the side with
# fewer of them get a copy of the buffer, driven from the same net and
# placed among them. The tree's root, driven by the pad's buffer, is left.
proc split_clock_sides {} {
  set block [ord::get_db_block]
  set x1 ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {$x1 eq ""} {
        set x1 [$box xMin]
        set x2 [$box xMax]
      }
      set x1 [expr {min($x1, [$box xMin])}]
      set x2 [expr {max($x2, [$box xMax])}]
    }
  }
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set buffer [$driver getInst]
    set input_net [[$buffer findITerm A] getNet]
    set parent [$input_net getFirstOutput]
    if {$parent eq "NULL" || [string match sg13g2_IOPad* [[[$parent getInst] getMaster] getName]]} {
      continue
    }
    set sides [dict create west {} east {}]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {$x < $x1} {
        dict lappend sides west $iterm
      } elseif {$x > $x2} {
        dict lappend sides east $iterm
      }
    }
    if {[llength [dict get $sides west]] == 0 || [llength [dict get $sides east]] == 0} {
      continue
    }
    if {[llength [$input_net getITerms]] > 8} {
      utl::warn FLW 89 "[$net getName] crosses the column, but its driver's net is full"
      continue
    }
    set side [expr {[llength [dict get $sides west]] < [llength [dict get $sides east]] ? "west" : "east"}]
    set sinks [dict get $sides $side]
    set name [$buffer getName]_$side
    set copy [odb::dbInst_create $block [$buffer getMaster] $name]
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $input_net
    [$copy findITerm X] connect $copy_net
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    $copy setPlacementStatus PLACED
    utl::info FLW 90 "[$net getName]: [llength $sinks] sinks on the $side side moved to $name"
    incr split
  }
  global_connect
  return $split
}

foreach {layer adjustment} $settings(routing_adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $settings(signal_layers)

# With ECO_CLEANUP=1 the round first removes chains of rebuffer cells
# (flow/eco_unchain.tcl). It does so ahead of the incremental global route,
# whose antenna check stopped on the merged nets' old wires (GRT-0703); the
# merged nets lose their wires, and their stale guides make the route below
# global again.
set cleanup [expr {[info exists ::env(ECO_CLEANUP)] && $::env(ECO_CLEANUP)}]
if {$cleanup} {
  source flow/eco_unchain.tcl
}

# first round: diodes for the routed design's antennas, then timing repair
set placed [snapshot]
set pins [connections]
global_route -start_incremental
if {[info exists ::env(ECO_CLOCK_SPLIT)] && $::env(ECO_CLOCK_SPLIT)} {
  set split [split_clock_sides]
  utl::info FLW 91 "$split clock nets split at the SRAM column"
}
check_antennas -report_file $report_dir/${eco}_antenna_0.txt
set diodes [add_diodes $report_dir/${eco}_antenna_0.txt 0]
utl::info FLW 87 "round 0: $diodes antenna diodes"
repair_design -slew_margin $settings(slew_margin_eco) -cap_margin $settings(cap_margin_eco)
repair_timing -setup -setup_margin $settings(setup_margin_eco)
repair_timing -hold -hold_margin $settings(hold_margin_eco) -max_buffer_percent $settings(hold_buffer_percent)

# A net that the repair makes has no extracted parasitics, so the repair
# above sees it without wire: a fanout buffer of the fourth layout's second
# round drove 500 fF with a 3.1 ns slew once routed (setup -2.600 ns). The
# calibrated estimate then covers every net for a last repair. The estimate
# cannot be the source for new nets beside the extraction: set before
# read_spef, the repair stopped with EST-0104 (inconsistent parasitics).
estimate_parasitics -placement
repair_design -slew_margin $settings(slew_margin_eco) -cap_margin $settings(cap_margin_eco)
repair_timing -setup -setup_margin $settings(setup_margin_eco)
repair_timing -hold -hold_margin $settings(hold_margin_eco) -max_buffer_percent $settings(hold_buffer_percent)
legalize_changes $placed
global_route -end_incremental -allow_congestion
route_again ${eco}_0 $placed $pins

# further rounds for antennas that the new routes bring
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
extract_to_sta ${eco}_after $build_dir/$eco_output.odb
report_checks -path_delay max -fields {slew cap fanout} > $report_dir/${eco}_setup.txt
report_checks -path_delay min -fields {slew cap fanout} > $report_dir/${eco}_hold.txt
set violations 0
set last_drc $report_dir/${eco}_[expr {$antenna_rounds - 1}]_drc.rpt
if {[file exists $last_drc]} {
  set file [open $last_drc]
  set violations [regexp -all -line {^violation type} [read $file]]
  close $file
}
set file [open $report_dir/${eco}_summary.txt w]
puts $file [format "%-32s %10d" "DRC violations" $violations]
puts $file [format "%-32s %10d" "antenna rounds" $antenna_rounds]
puts $file [format "%-32s %10d" "antenna nets" $antenna_nets]
puts $file [format "%-32s %10.3f ns" "setup WNS, func" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $file [format "%-32s %10.3f ns" "hold WNS, func" [expr {[sta::worst_slack_cmd min] * 1e9}]]
close $file
