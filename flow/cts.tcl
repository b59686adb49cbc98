source flow/setup.tcl
source flow/settings.tcl

read_stage $build_dir/4_place.odb
read_sdc $sdc_file
set_parasitics
set_dont_use $settings(repair_dont_use)

set block [ord::get_db_block]

proc centroid {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# pair channels and the SRAM column

set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $settings(sram_master)} {
    regexp {gen_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank
    set sram_box($bank) [$inst getBBox]
  }
}
set column_x1 [$sram_box(0) xMin]
set column_x2 [$sram_box(0) xMax]

proc column_region {x y} {
  global column_x1 column_x2 sram_box dbu
  if {$x < $column_x1 || $x > $column_x2} {
    return side
  }
  for {set pair 0} {$pair < 4} {incr pair} {
    set channel_y1 [expr {[$sram_box([expr {2 * $pair}]) yMax] - 10 * $dbu}]
    set channel_y2 [expr {[$sram_box([expr {2 * $pair + 1}]) yMin] + 10 * $dbu}]
    if {$y >= $channel_y1 && $y <= $channel_y2} {
      return channel$pair
    }
  }
  return [expr {$y < [$sram_box(0) yMin] ? "south" : "north"}]
}

source flow/clock_gates.tcl

# a point inside the core's edge beside a pad's pin
proc beside_pad {iterm} {
  global block dbu
  lassign [$iterm getAvgXY] found x y
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 10 * $dbu)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 10 * $dbu)}]
  return [list $x $y]
}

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
set dummy_load_option {}
if {!$settings(cts_dummy_loads)} {
  set dummy_load_option -dont_use_dummy_load
}
clock_tree_synthesis {*}$dummy_load_option \
  -clk_nets $settings(cts_root_nets) \
  -root_buf $settings(cts_root_buffer) \
  -buf_list $settings(cts_buffers) \
  -tree_buf $settings(cts_tree_buffer) \
  -sink_clustering_buffer $settings(cts_sink_buffer) \
  -sink_clustering_enable \
  -sink_clustering_size $settings(cts_cluster_size) \
  -sink_clustering_max_diameter $settings(cts_cluster_diameter) \
  -macro_clustering_size $settings(cts_macro_cluster_size) \
  -macro_clustering_max_diameter $settings(cts_macro_cluster_diameter) \
  -distance_between_buffers $settings(cts_buffer_distance) \
  -balance_levels \
  -repair_clock_nets
set_propagated_clock [all_clocks]
foreach iterm $test_inputs {
  $iterm connect $root_net
}

# buffers among their sinks

# The tree builder keeps each branch point at the H-tree's segment length from
# its parent (113 um at the last level), also when it slides the point off an
# SRAM, however far the branch's sinks are. The sixth layout's
# clkbuf_6_26_0_core_clk_pad_regs stood in pair channel 3 beside its parent,
# 458 um from its sinks east of the column, and its registers saw 168 ps of
# clock slew at the typical corner. A buffer of the last level (its sinks
# are leaf buffers, registers, clock gates or SRAMs) that stands outside its
# sinks' bounding box is therefore moved to the box's centre, or to the sink
# nearest the centre where that is blocked. The upper levels stay, since
# moving them too made core_clk's mean insertion 0.14 ns later.

proc tree_buffer {inst} {
  set name [$inst getName]
  return [expr {[string match clkbuf_* $name] && ![string match clkbuf_gate_* $name]}]
}

proc tree_sinks {net} {
  lmap iterm [$net getITerms] {
    expr {[$iterm isOutputSignal] || [string match clkload* [[$iterm getInst] getName]] ? [continue] : $iterm}
  }
}

proc cell_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# inst centred on (x, y), with its dummy loads
proc move_buffer {inst x y} {
  lassign [cell_centre $inst] old_x old_y
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    set cell [$iterm getInst]
    if {[$iterm isOutputSignal] || [string match clkload* [$cell getName]]} {
      lassign [$cell getLocation] cell_x cell_y
      $cell setLocation [expr {$cell_x + $x - $old_x}] [expr {$cell_y + $y - $old_y}]
    }
  }
}

# SRAMs and hard blockages
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend obstacles [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend obstacles [$blockage getBBox]
  }
}

proc blocked {x y} {
  foreach box $::obstacles {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

# the last level below inst, then inst itself if it may move; returns its place
proc place_subtree {inst movable} {
  set points {}
  set upper 0
  foreach iterm [tree_sinks [[$inst findITerm X] getNet]] {
    set sink [$iterm getInst]
    if {[tree_buffer $sink]} {
      lappend points [place_subtree $sink 1]
      if {![string match clkbuf_leaf_* [$sink getName]]} {
        set upper 1
      }
    } else {
      lappend points [lrange [$iterm getAvgXY] 1 2]
    }
  }
  lassign [cell_centre $inst] x y
  if {!$movable || $upper || [llength $points] == 0} {
    return [list $x $y]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x1 [tcl::mathfunc::min {*}$xs]
  set x2 [tcl::mathfunc::max {*}$xs]
  set y1 [tcl::mathfunc::min {*}$ys]
  set y2 [tcl::mathfunc::max {*}$ys]
  if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
    return [list $x $y]
  }

  set new_x [expr {($x1 + $x2) / 2}]
  set new_y [expr {($y1 + $y2) / 2}]
  if {[blocked $new_x $new_y]} {
    set best ""
    foreach point $points {
      set distance [expr {abs([lindex $point 0] - $new_x) + abs([lindex $point 1] - $new_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance {*}$point]
      }
    }
    lassign $best distance new_x new_y
  }
  move_buffer $inst $new_x $new_y
  lappend ::tree_moves [list [expr {abs($new_x - $x) + abs($new_y - $y)}] [$inst getName] $new_x $new_y]
  return [list $new_x $new_y]
}

# roots beside the column

# The tree builder puts each root at its sinks' centre, which is in pair
# channel 2. On the eleventh layout core_clk's free root there drove four
# level buffers in three other channels and north of the column over 6 mm of
# global route, 1.67 ns to the farthest, since the net left through channel
# 2's mouths, where the overflow lay. Each root inside the column moves
# beside it, on the side of its driver, at the same height.
set column_y1 [$sram_box(0) yMin]
set column_y2 [$sram_box(7) yMax]
set root_offset [expr {round($settings(root_offset) * $dbu)}]
set moved_roots {}
foreach net_name $settings(cts_root_nets) {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    utl::error FLW 144 "no driven clock net $net_name"
  }
  set driver [$net getFirstOutput]
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match clkbuf* [$inst getName]]} {
      continue
    }
    lassign [cell_centre $inst] x y
    if {$x < $column_x1 || $x > $column_x2 || $y < $column_y1 || $y > $column_y2} {
      continue
    }
    if {abs($driver_x - $column_x1) < abs($driver_x - $column_x2)} {
      set new_x [expr {$column_x1 - $root_offset}]
    } else {
      set new_x [expr {$column_x2 + $root_offset}]
    }
    move_buffer $inst $new_x $y
    lappend moved_roots [$inst getName]
  }
}
utl::info FLW 143 "roots moved beside the column: $moved_roots"

set tree_moves {}
foreach inst [$block getInsts] {
  if {![tree_buffer $inst] || [[$inst findITerm A] getNet] eq "NULL"} {
    continue
  }
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![tree_buffer [$driver getInst]]} {
    place_subtree $inst 0
  }
}
set file [open $report_dir/cts_moves.txt w]
foreach move [lsort -integer -decreasing -index 0 $tree_moves] {
  lassign $move distance name x y
  puts $file [format "%-44s moved %7.1f um to (%.1f, %.1f)" $name [expr {double($distance) / $dbu}] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $file
utl::info FLW 135 "[llength $tree_moves] buffers of the last level moved among their sinks"


# clock nets across the SRAM column

# The global router has no vertical track over an SRAM, so a clock net with
# sinks in two pair channels, or a buffer legalized into one channel for sinks
# in the next, detours round the end of the column and arrives late at its
# registers. Such buffers are moved to their sinks, and a net whose sinks
# lie in several channels is split with a copy of its buffer in each.

# Sinks beside the column are reached through a channel's mouth and stay
# with the buffer. Dummy loads stay with it too, since a copy for them alone
# would drive nothing. Buffers driven by a pad or a clock gate stay where they
# are, because a longer input net there slows the whole tree. The nets are
# visited three times, because a moved buffer changes the net that drives it.
set moved 0
set copies 0
for {set pass 0} {$pass < 3} {incr pass} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set groups [dict create]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {![string match clkload* [[$iterm getInst] getName]]} {
        lassign [$iterm getAvgXY] found x y
        dict lappend groups [column_region $x $y] $iterm
      }
    }
    if {$driver eq "" || ![string match clkbuf* [[$driver getInst] getName]]} {
      continue
    }
    set buffer [$driver getInst]
    set keys [lsearch -all -inline -not [dict keys $groups] side]
    if {[llength $keys] == 0} {
      continue
    }
    set home [lindex $keys 0]
    foreach key $keys {
      if {[llength [dict get $groups $key]] > [llength [dict get $groups $home]]} {
        set home $key
      }
    }
    set input_net [[$buffer findITerm A] getNet]
    if {$input_net eq "NULL"} {
      continue
    }
    set parent [$input_net getFirstOutput]
    if {$parent eq "NULL" || ![string match clkbuf* [[$parent getInst] getName]]} {
      continue
    }
    lassign [centroid [list $driver]] x y
    if {[column_region $x $y] ni [list $home side]} {
      move_buffer $buffer {*}[centroid [dict get $groups $home]]
      incr moved
    }
    foreach key $keys {
      if {$key eq $home} {
        continue
      }
      if {[llength [$input_net getITerms]] >= 9} {
        utl::warn FLW 32 "[$net getName] keeps sinks in $key, its driver's net is full"
        continue
      }
      set name [$buffer getName]_${key}_$copies
      set copy [odb::dbInst_create $block [$buffer getMaster] $name]
      set copy_net [odb::dbNet_create $block ${name}_net]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect $input_net
      [$copy findITerm X] connect $copy_net
      set sinks [dict get $groups $key]
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation {*}[centroid $sinks]
      $copy setPlacementStatus PLACED
      incr copies
    }
  }
}
utl::info FLW 31 "clock buffers moved to their sinks: $moved, copied for sinks in another channel: $copies"

# fanout limit

# The tree builder gives the root buffer of a gated tree up to 16 sinks,
# over Liberty's limit of 8. Such a net is shared out, in order of x, among
# copies of its buffer on the same input net.
set shared 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
    continue
  }
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  if {[llength $sinks] <= 8} {
    continue
  }
  set buffer [$driver getInst]
  set input_net [[$buffer findITerm A] getNet]
  set order [lsort -integer -index 1 [lmap iterm $sinks {list $iterm [lindex [$iterm getAvgXY] 1]}]]
  set groups [expr {([llength $sinks] + 7) / 8}]
  set size [expr {([llength $sinks] + $groups - 1) / $groups}]
  for {set group 1} {$group < $groups} {incr group} {
    set members [lmap entry [lrange $order [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {lindex $entry 0}]
    set name [$buffer getName]_share_$group
    set copy [odb::dbInst_create $block [$buffer getMaster] $name]
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $input_net
    [$copy findITerm X] connect $copy_net
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation {*}[centroid $members]
    $copy setPlacementStatus PLACED
    incr shared
  }
}
utl::info FLW 33 "$shared clock buffers added for the fanout limit"

# The core_clk pad drove the long wires to both tree roots and the clock
# muxes (583 fF, a slew of 1.56 ns at the slow corner). A buffer at the core's
# edge beside the pad now drives them.
set pad_pin [[$block findInst u_pad_core_clk] findITerm p2c]
lassign [beside_pad $pad_pin] x y
insert_buffer -net [get_nets [[$pad_pin getNet] getName]] -buffer_cell $settings(pad_clock_buffer) \
  -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
  -buffer_name clkbuf_pad_core_clk -net_name core_clk_root
set pad_loads [lmap iterm [[$pad_pin getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $pad_loads] != 1} {
  utl::error FLW 96 "the core_clk pad drives [llength $pad_loads] pins after its buffer, expected 1"
}
set pad_buffer [[lindex $pad_loads 0] getInst]
[[$pad_buffer findITerm X] getNet] setSigType CLOCK

# The muxes' test inputs made the pad buffer's net 2,923 um long on release
# 1.3, and func paid for wire that only test mode uses. A buffer of their
# own beside the pad drives them now.
set test_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $settings(pad_test_buffer)] clkbuf_pad_core_clk_test]
set test_net [odb::dbNet_create $block core_clk_test]
$test_net setSigType CLOCK
[$test_buffer findITerm A] connect [$pad_pin getNet]
[$test_buffer findITerm X] connect $test_net
foreach iterm $test_inputs {
  $iterm disconnect
  $iterm connect $test_net
}
$test_buffer setLocation $x [expr {$y - 10 * $dbu}]
$test_buffer setPlacementStatus PLACED

# clock muxes beside their pads

# The tree builder moves each root's driver to the root, so on release 1.3
# the ADC pad drove 1,165 um to its mux (0.90 ns) and the mux2_2 drove 990 um
# to the roots (0.70 ns). Each mux goes back to the core's edge beside its
# pad, and a buffer beside it drives the way to the roots. Only the test
# input, which carries core_clk in test mode, is left long.
foreach {mux pad} $settings(clock_mux_pads) {
  set cell [$block findInst $mux]
  set pin [[$block findInst $pad] findITerm p2c]
  if {$cell eq "NULL" || $pin eq "NULL"} {
    utl::error FLW 140 "no clock mux $mux or pad $pad"
  }
  lassign [beside_pad $pin] x y
  $cell setLocation $x $y
  set output [$cell findITerm X]
  set name [lindex [split $pad _] end-1]
  insert_buffer -net [get_nets [[$output getNet] getName]] -buffer_cell $settings(pad_clock_buffer) \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clkbuf_mux_${name}_clk -net_name ${name}_clk_root
  set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} {
    utl::error FLW 141 "$mux drives [llength $loads] pins after its buffer, expected 1"
  }
  set mux_buffer($mux) [[lindex $loads 0] getInst]
  [[$mux_buffer($mux) findITerm X] getNet] setSigType CLOCK
}

source flow/cts_balance.tcl

# enables of the gate copies

# The copies share their gate's enable and scan-enable nets, which the
# placement's repair buffered for the original gates alone (a scan-enable
# buffer drove 58 copies on the fourth layout). scan_en and test_mode are
# constant in func, so their case analysis is lifted for the repair, as in
# the placement.
flow_design_rules
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

estimate_parasitics -placement
detailed_placement

# reports
report_clock_skew -setup -scenes slow > $report_dir/cts_skew.txt
report_clock_skew -hold -scenes fast >> $report_dir/cts_skew.txt

write_db $build_dir/5_1_cts.odb.tmp
file rename -force $build_dir/5_1_cts.odb.tmp $build_dir/5_1_cts.odb
