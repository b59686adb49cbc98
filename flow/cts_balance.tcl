# Latency balance between the gated and the free branches of each tree,
# sourced by the tree stage once the tree is built.
#
# The tree builder puts every clock gate on the macro branch of its clock and
# counts the gate's clock pin as the sink, so the registers behind a gate
# arrive later than the free registers by the gate and its own subtree. On
# the second layout the sign-off read core_clk at 2.5 ns on free registers
# and 4.3 ns behind the gates (slow corner): hold misses between the two,
# 1,716 hold buffers after the tree, and the uplink's port registers 0.97 ns
# before the clock's mean. A chain of buffers ahead of each free branch's
# root brings its mean arrival to that of the gated registers. In test mode
# core_clk also reaches the ADC and downlink trees through the clock muxes,
# and a chain ahead of each mux's test input brings them to core_clk's mean.

# register clock pins below a clock net, each with whether a clock gate lies
# on its way
proc balance_sinks {net gated} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[string match *lgcp* $master]} {
      set output [$inst findITerm GCLK]
      if {[[$iterm getMTerm] getName] eq "CLK" && [$output getNet] ne "NULL"} {
        lappend sinks {*}[balance_sinks [$output getNet] 1]
      }
      continue
    }
    if {[string match sg13g2_buf* $master]} {
      set output [$inst findITerm X]
      if {[$output getNet] ne "NULL"} {
        lappend sinks {*}[balance_sinks [$output getNet] $gated]
      }
      continue
    }
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks [list $iterm $gated]
    }
  }
  return $sinks
}

# the slow corner's arrival of the clock's rising edge at a pin
proc balance_arrival {iterm clock} {
  global corners
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set vertex [lindex [$pin vertices] 0]
  set arrival ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lrange [$path tag] 1 3] eq [list [lindex $corners 0] ^max $clock]} {
      set arrival [sta::time_sta_ui [$path arrival]]
      break
    }
  }
  $paths finish
  if {$arrival eq ""} {
    utl::error FLW 91 "no arrival of $clock at [get_full_name $pin]"
  }
  return $arrival
}

proc balance_mean {sinks clock} {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach sink $sinks {
    set sum [expr {$sum + [balance_arrival [lindex $sink 0] $clock]}]
  }
  return [expr {$sum / [llength $sinks]}]
}

# Buffers go one at a time ahead of the pin, each at the pin's place, while
# the gap that the script measures (target less arrival) is more than half of
# the last buffer's delay.
proc balance_chain {pin name gap_script} {
  global settings
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count 0
  set step 0.0
  set gap [uplevel #0 $gap_script]
  while {$gap > $step / 2.0 && $gap > $settings(balance_tolerance) && $count < $settings(balance_max_buffers)} {
    lassign [$pin getAvgXY] found x y
    insert_buffer -load_pins [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] \
      -buffer_cell $settings(balance_buffer) \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${name}_$count -net_name ${name}_net_$count
    estimate_parasitics -placement
    set before $gap
    set gap [uplevel #0 $gap_script]
    set step [expr {$before - $gap}]
    incr count
    if {$step <= 0} {
      utl::error FLW 95 "a buffer ahead of [[$pin getInst] getName] did not delay its registers"
    }
  }
  return [list $count $gap]
}

# the nets set CLOCK, so that the steps after the tree treat them as such
proc balance_mark_nets {} {
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match balance_* [[$driver getInst] getName]]} {
      $net setSigType CLOCK
    }
  }
}

set balance_file [open $report_dir/cts_balance.txt w]
estimate_parasitics -placement
sta::worst_slack_cmd max

# leaf buffers of the clock gates against the clock slew

# The leaf buffer behind a clock gate drives a cluster of at most eight
# registers within 200 um in x and in y, but the wire among them can still be
# long: on the thirteenth layout bank 7's lost counter, a cluster of 178 by
# 170 um, took 558 um of wire and 142 ps of slew at the typical corner after
# routing, and the fourth repair round had to split it. The placement
# estimate ranks these nets well (that net second of 1,417), so every leaf
# buffer whose estimated slew at the slow corner exceeds gate_leaf_slew at
# any of its sinks takes the larger buffer, before the branches are balanced.
set wide_leaf [[ord::get_db] findMaster $settings(gate_wide_leaf_buffer)]
set wide_leaves 0
set leaf_count 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_gate_* [$inst getName]]} {
    continue
  }
  incr leaf_count
  set worst 0.0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
    if {![string is double -strict $slew]} {
      utl::error FLW 146 "no slew at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set worst [expr {max($worst, $slew)}]
  }
  if {$worst > $settings(gate_leaf_slew)} {
    $inst swapMaster $wide_leaf
    incr wide_leaves
    puts $balance_file [format "leaf      %-40s %.3f ns  %s" [$inst getName] $worst $settings(gate_wide_leaf_buffer)]
  }
}
if {$leaf_count == 0} {
  utl::error FLW 147 "no clock-gate leaf buffers"
}
utl::info FLW 148 "$wide_leaves of $leaf_count clock-gate leaf buffers over $settings(gate_leaf_slew) ns of estimated slew take $settings(gate_wide_leaf_buffer)"
estimate_parasitics -placement
sta::worst_slack_cmd max

# free branches against the gated registers of their tree
set balance_root(core_clk) [[$pad_buffer findITerm X] getNet]
set balance_root(adc_clk) [[$mux_buffer(u_core.u_reset_ctrl.u_adc_clock_mux.u_cell) findITerm X] getNet]
set balance_root(dl_clk) [[$mux_buffer(u_core.u_reset_ctrl.u_dl_clock_mux.u_cell) findITerm X] getNet]
foreach clock {core_clk adc_clk dl_clk} {
  set net $balance_root($clock)
  set gated {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![string match clkbuf* [[$iterm getInst] getName]]} {
      continue
    }
    set sinks [balance_sinks [[[$iterm getInst] findITerm X] getNet] 0]
    set free [lsearch -all -inline -index 1 $sinks 0]
    if {[llength $free] == [llength $sinks]} {
      lappend branches $iterm $free
    }
    lappend gated {*}[lsearch -all -inline -index 1 $sinks 1]
  }
  if {[llength $gated] == 0 || [llength $branches] == 0} {
    utl::error FLW 92 "$clock: [llength $gated] gated registers and [expr {[llength $branches] / 2}] free branches at its root"
  }
  set ::balance_target [balance_mean $gated $clock]
  set balance_gated_mean($clock) $::balance_target
  foreach {pin free} $branches {
    set ::balance_free $free
    set ::balance_clock $clock
    set before [balance_mean $free $clock]
    lassign [balance_chain $pin balance_${clock}_[[$pin getInst] getName] \
      {expr {$::balance_target - [balance_mean $::balance_free $::balance_clock]}}] count gap
    set line [format "%-9s %-32s %5d registers  %.3f ns -> %.3f ns  gated mean %.3f ns  %d buffers" \
      $clock [[$pin getInst] getName] [llength $free] $before [expr {$::balance_target - $gap}] $::balance_target $count]
    puts $balance_file $line
    utl::info FLW 93 $line
  }
}

# SRAMs against the gated registers

# The tree builder counts an SRAM's clock pin as a sink of the gates'
# branch, without a gate behind it, so the SRAMs arrive earliest. On the
# thirteenth layout four of them at 1.73 to 1.83 ns set core_clk's spread to
# 1.037 ns against the plan's 1.0 ns, the next sink being at 1.87 ns. A chain
# ahead of an SRAM's clock pin brings it to no more than sram_clock_lead
# before the gated mean.
set sram_target [expr {$balance_gated_mean(core_clk) - $settings(sram_clock_lead)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set ::balance_sram_pin [$inst findITerm A_CLK]
  set ::balance_sram_target $sram_target
  set before [balance_arrival $::balance_sram_pin core_clk]
  lassign [balance_chain $::balance_sram_pin balance_sram_[regsub -all {[^0-9]} [$inst getName] {}] \
    {sta::worst_slack_cmd max; expr {$::balance_sram_target - [balance_arrival $::balance_sram_pin core_clk]}}] count gap
  set line [format "core_clk  %-40s %.3f ns -> %.3f ns  target %.3f ns  %d buffers" \
    [$inst getName] $before [expr {$sram_target - $gap}] $sram_target $count]
  puts $balance_file $line
  utl::info FLW 145 $line
}

# In test mode the muxes pass core_clk: each mux's test input is delayed so
# that its registers reach core_clk's mean. The ADC or downlink tree's own
# latency below the mux is the same in both modes, so the test input's
# target is core_clk's mean less that latency, measured in func.
set core_sinks [balance_sinks $balance_root(core_clk) 0]
set core_mean [balance_mean $core_sinks core_clk]
foreach {clock mux} {adc_clk u_core.u_reset_ctrl.u_adc_clock_mux.u_cell dl_clk u_core.u_reset_ctrl.u_dl_clock_mux.u_cell} {
  set sinks [balance_sinks $balance_root($clock) 0]
  set ::balance_below [expr {[balance_mean $sinks $clock] - [balance_arrival [[$block findInst $mux] findITerm A0] $clock]}]
  set ::balance_core_mean $core_mean
  set ::balance_test_pin [[$block findInst $mux] findITerm A1]
  lassign [balance_chain $::balance_test_pin balance_test_$clock \
    {sta::worst_slack_cmd max; expr {$::balance_core_mean - $::balance_below - [balance_arrival $::balance_test_pin core_clk]}}] count gap
  set line [format "%-9s test input of %-40s core_clk mean %.3f ns, tree below the mux %.3f ns, gap %.3f ns, %d buffers" \
    $clock $mux $core_mean $::balance_below $gap $count]
  puts $balance_file $line
  utl::info FLW 94 $line
}
close $balance_file
balance_mark_nets
