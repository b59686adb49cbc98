source flow/setup.tcl
source flow/settings.tcl

read_stage $build_dir/3_pdn.odb
set block [ord::get_db_block]

# constraints
read_sdc $sdc_file
flow_design_rules
set_parasitics
set_timing_derate -early -cell_delay $settings(derate_early)
set_timing_derate -early -net_delay $settings(derate_early)
set_timing_derate -late -cell_delay $settings(derate_late)
set_timing_derate -late -net_delay $settings(derate_late)
set_dont_use $settings(repair_dont_use)

# The placer's timing-driven passes keep no resizer changes (virtual), because
# a kept pass aborted in OpenSTA's required-time search on this design (an
# out-of-bounds Delay index under Rebuffer::fullyRebuffer, at an overflow of
# 0.19). repair_design follows the placement.
global_placement -timing_driven -density $settings(place_density) -keep_resize_below_overflow 0

# BIST state beside the column's middle

# The BIST computes each access's address and data once and each pair of
# banks registers them in its own channel. The placer put that state (the
# march element, the address counter) at the column's north-west corner,
# beside pair 3, so the next address ran up to 1.6 mm to pair 0's channel:
# on the fourteenth to sixteenth layouts element[1] to pair 0's and 1's
# address and data registers read -0.03 to -0.08 ns at the global route,
# through 20 gates and 2.3 ns of buffered wire. The registers that feed the
# pair registers are held beside the column's edge, at the mean height of
# the four pair channels, for the placement pass that follows, so that the
# logic between them settles there too; they are free again afterwards.
set pair_pins {}
set pair_names [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[tcl::mathfunc::max 0 {*}[lmap pattern [regexp -all -inline {\S+} $settings(bist_pair_registers)] {string match $pattern $name}]]} {
    lappend pair_pins [get_pins [$inst getName]/D]
    dict set pair_names [$inst getName] 1
  }
}
if {[llength $pair_pins] == 0} {
  utl::error FLW 152 "no BIST pair registers match $settings(bist_pair_registers)"
}
set state {}
foreach cell [get_fanin -to $pair_pins -startpoints_only -only_cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isSequential] && ![dict exists $pair_names [$inst getName]]} {
    lappend state $inst
  }
}
if {[llength $state] == 0} {
  utl::error FLW 153 "no registers feed the BIST pair registers"
}
set dbu [$block getDbUnitsPerMicron]
set srams [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
if {[llength $srams] != 8} {
  utl::error FLW 154 "[llength $srams] SRAMs, expected 8"
}
set channel_sum 0
for {set pair 0} {$pair < 4} {incr pair} {
  set channel_sum [expr {$channel_sum + [[[lindex $srams [expr {2 * $pair}]] getBBox] yMax] \
    + [[[lindex $srams [expr {2 * $pair + 1}]] getBBox] yMin]}]
}
set anchor_y [expr {$channel_sum / 8}]
set column_x1 [[[lindex $srams 0] getBBox] xMin]
set column_x2 [[[lindex $srams 0] getBBox] xMax]
set state_x [expr {[tcl::mathop::+ {*}[lmap inst $state {lindex [$inst getLocation] 0}]] / [llength $state]}]
set state_y [expr {[tcl::mathop::+ {*}[lmap inst $state {lindex [$inst getLocation] 1}]] / [llength $state]}]
# the column's side where the placer put the state
set offset [expr {round($settings(bist_anchor_offset) * $dbu)}]
if {$state_x < ($column_x1 + $column_x2) / 2} {
  set anchor_x [expr {$column_x1 - $offset}]
} else {
  set anchor_x [expr {$column_x2 + $offset}]
}
# rows of two registers, centred on the anchor
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set width [tcl::mathfunc::max {*}[lmap inst $state {[$inst getMaster] getWidth}]]
set rows [expr {([llength $state] + 1) / 2}]
set index 0
foreach inst $state {
  set x [expr {$anchor_x + ($index % 2 == 0 ? -$width : 0)}]
  set y [expr {$anchor_y + ($index / 2 - $rows / 2) * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr index
}
utl::info FLW 155 [format "%d BIST state registers held at (%.1f, %.1f) um, placed at (%.1f, %.1f) um" \
  [llength $state] [expr {double($anchor_x) / $dbu}] [expr {double($anchor_y) / $dbu}] \
  [expr {double($state_x) / $dbu}] [expr {double($state_y) / $dbu}]]

# release logic held together

# The release logic compares the ports' finished times in pairs, and the two
# pairs with each other (view, pair and release registers of the lane array).
# On the twenty-second layout's global routes the placer put bits 0 to 3 and
# 23 to 26 of the view registers of ports 0 and 1 beside lane 0, west of the
# SRAM column, and the rest with the pair registers east of it, so that the
# compare's carry crossed the column and came back: 2.1 to 2.7 ns of buffered
# wire on the worst path (-0.253 and -0.127 ns). Its registers are held in a
# block at the mean position of the pair and release registers for the lane
# density pass, and the gates of the compare start there; the registers are
# free again afterwards. The path from a lane's finished time to its view
# register is a wire alone.
set release_regs {}
set release_pins {}
set release_sum_x 0
set release_sum_y 0
set release_count 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![[$inst getMaster] isSequential]
      || ![tcl::mathfunc::max 0 {*}[lmap pattern [regexp -all -inline {\S+} $settings(release_registers)] {string match $pattern $name}]]} {
    continue
  }
  lappend release_regs $inst
  if {![string match *.view_* $name]} {
    lappend release_pins [get_pins [$inst getName]/D]
    lassign [$inst getLocation] x y
    set release_sum_x [expr {$release_sum_x + $x}]
    set release_sum_y [expr {$release_sum_y + $y}]
    incr release_count
  }
}
if {$release_count == 0 || [llength $release_regs] == $release_count} {
  utl::error FLW 156 "no release registers, or no view registers, match $settings(release_registers)"
}
set release_gates {}
foreach cell [get_fanin -to $release_pins -only_cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {![[$inst getMaster] isSequential] && [[$inst getMaster] getType] eq "CORE"} {
    lappend release_gates $inst
  }
}
set release_regs [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $release_regs]
set width [tcl::mathfunc::max {*}[lmap inst $release_regs {[$inst getMaster] getWidth}]]
set columns $settings(release_columns)
set rows [expr {([llength $release_regs] + $columns - 1) / $columns}]
set block_dx [expr {$columns * $width}]
set block_dy [expr {$rows * $row_height}]
set release_x [expr {$release_sum_x / $release_count - $block_dx / 2}]
set release_y [expr {$release_sum_y / $release_count - $block_dy / 2}]
# off the SRAM column, to the side nearer the mean
set halo [expr {round($settings(sram_halo) * $dbu)}]
foreach sram $srams {
  set box [$sram getBBox]
  if {$release_x < [$box xMax] + $halo && [$box xMin] - $halo < $release_x + $block_dx
      && $release_y < [$box yMax] + $halo && [$box yMin] - $halo < $release_y + $block_dy} {
    if {$release_x + $block_dx / 2 < ([$box xMin] + [$box xMax]) / 2} {
      set release_x [expr {[$box xMin] - $halo - $block_dx}]
    } else {
      set release_x [expr {[$box xMax] + $halo}]
    }
  }
}
set core [$block getCoreArea]
set release_x [expr {max([$core xMin], min($release_x, [$core xMax] - $block_dx))}]
set release_y [expr {max([$core yMin], min($release_y, [$core yMax] - $block_dy))}]
set index 0
foreach inst $release_regs {
  $inst setLocation [expr {$release_x + ($index % $columns) * $width}] [expr {$release_y + ($index / $columns) * $row_height}]
  $inst setPlacementStatus FIRM
  incr index
}
# the gates start spread over the block
set side [expr {int(ceil(sqrt([llength $release_gates])))}]
set index 0
foreach inst $release_gates {
  $inst setLocation [expr {$release_x + ($index % $side) * $block_dx / $side}] \
    [expr {$release_y + ($index / $side) * $block_dy / $side}]
  incr index
}
utl::info FLW 157 [format "%d release registers held at (%.1f, %.1f) um, %d gates started there" \
  [llength $release_regs] [expr {double($release_x) / $dbu}] [expr {double($release_y) / $dbu}] [llength $release_gates]]

# lane density

# At the place density the lanes filled their tiles to 63% once routed, and
# left too few free sites for the decap that their clock and logic charge
# needs. Each tile whose named cells are mostly the lanes' gets a density
# limit, and the placement resumes from where it stands, so that the lanes
# spread into the tiles beside them and the other regions keep their places.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tile [expr {round($settings(lane_tile) * $dbu)}]
set limited [dict create]
for {set pass 1} {$pass <= $settings(lane_passes)} {incr pass} {
  set area [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set name [$inst getName]
    if {[string match u_core.u_lane_array.* $name]} {
      set group lanes
    } elseif {[string match u_core.gen_bank* $name] || [string match u_core.u_merge.* $name]} {
      set group banks
    } elseif {[string match u_core.*.* $name]} {
      set group rest
    } else {
      continue
    }
    set box [$inst getBBox]
    set key [list [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $tile}] \
      [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $tile}]]
    dict update area $key tile_area {
      dict incr tile_area $group [expr {[$box getDX] * [$box getDY] / 1000}]
    }
  }
  set chosen {}
  dict for {key groups} $area {
    set lanes [expr {[dict exists $groups lanes] ? [dict get $groups lanes] : 0}]
    set others [tcl::mathfunc::max 0 {*}[dict values [dict remove $groups lanes]]]
    if {$lanes > $others} {
      lappend chosen $key
    }
  }

  # tiles beside the lanes that hold no other region's cells
  foreach key $chosen {
    lassign $key i j
    for {set di -$settings(lane_ring)} {$di <= $settings(lane_ring)} {incr di} {
      for {set dj -$settings(lane_ring)} {$dj <= $settings(lane_ring)} {incr dj} {
        set next [list [expr {$i + $di}] [expr {$j + $dj}]]
        if {![dict exists $area $next] || [llength [dict keys [dict remove [dict get $area $next] lanes]]] == 0} {
          lappend chosen $next
        }
      }
    }
  }

  set added 0
  foreach key [lsort -unique $chosen] {
    lassign $key i j
    if {[dict exists $limited $key] || $i < 0 || $j < 0
        || [$core xMin] + $i * $tile >= [$core xMax] || [$core yMin] + $j * $tile >= [$core yMax]} {
      continue
    }
    set x1 [expr {[$core xMin] + $i * $tile}]
    set y1 [expr {[$core yMin] + $j * $tile}]
    set box [list [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
      [expr {min($x1 + $tile, [$core xMax]) / double($dbu)}] [expr {min($y1 + $tile, [$core yMax]) / double($dbu)}]]
    create_blockage -region $box -max_density [expr {round($settings(lane_density) * 100)}]
    dict set limited $key 1
    incr added
  }
  utl::info FLW 136 "lane density pass $pass: $added tiles limited, [dict size $limited] in all"
  global_placement -skip_initial_place -timing_driven -density $settings(place_density) -keep_resize_below_overflow 0 \
    -timing_driven_net_reweight_overflow $settings(lane_timing_overflows)
}
foreach inst $state {
  $inst setPlacementStatus PLACED
}
foreach inst $release_regs {
  $inst setPlacementStatus PLACED
}

# The channel density limits serve global placement only, and the detailed
# placer stalls on partial blockages, so they go once the cells are spread.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# Global placement weighs a placement blockage as density only, so a cell
# pulled hard by its nets can stand in one: with net weights of up to 4 a
# lane 0 divider register stood in the keep-out corner. Each such cell goes
# to the nearest edge of the blockage, inside the core, before legalization.
set moved 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    continue
  }
  set area [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] <= [$area xMin] || [$box xMin] >= [$area xMax]
        || [$box yMax] <= [$area yMin] || [$box yMin] >= [$area yMax]} {
      continue
    }
    set choices {}
    if {[$area xMin] - [$box getDX] >= [$core xMin]} {
      lappend choices [list [expr {[$box xMax] - [$area xMin]}] [expr {[$area xMin] - [$box getDX]}] [$box yMin]]
    }
    if {[$area xMax] + [$box getDX] <= [$core xMax]} {
      lappend choices [list [expr {[$area xMax] - [$box xMin]}] [$area xMax] [$box yMin]]
    }
    if {[$area yMin] - [$box getDY] >= [$core yMin]} {
      lappend choices [list [expr {[$box yMax] - [$area yMin]}] [$box xMin] [expr {[$area yMin] - [$box getDY]}]]
    }
    if {[$area yMax] + [$box getDY] <= [$core yMax]} {
      lappend choices [list [expr {[$area yMax] - [$box yMin]}] [$box xMin] [$area yMax]]
    }
    if {[llength $choices] == 0} {
      utl::error FLW 158 "[$inst getName] stands in a placement blockage with no side inside the core"
    }
    lassign [lindex [lsort -integer -index 0 $choices] 0] distance x y
    $inst setLocation $x $y
    incr moved
  }
}
utl::info FLW 159 "$moved cells moved out of placement blockages"

# SRAM read registers

# Each SRAM output drives one read register, and the placer left some of them
# far from the pins (A_DOUT up to 89.86 fF against the SRAM's 64 fF on the
# third layout). Regions for them made global placement diverge (GPL-0304),
# so each register is moved once the cells are spread, to its pin, just
# outside the SRAM's halo, and legalized there with the rest.
set dbu [$block getDbUnitsPerMicron]
set read_registers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set offset [expr {round(($settings(sram_halo_pins) + $settings(read_register_offset)) * $dbu)}]
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    foreach load [[$iterm getNet] getITerms] {
      set register [$load getInst]
      if {![$load isInputSignal] || ![[$register getMaster] isSequential]} {
        continue
      }
      set width [[$register getMaster] getWidth]
      set height [[$register getMaster] getHeight]
      if {$y > ([$box yMin] + [$box yMax]) / 2} {
        set target_y [expr {[$box yMax] + $offset}]
      } else {
        set target_y [expr {[$box yMin] - $offset - $height}]
      }
      $register setLocation [expr {$x - $width / 2}] $target_y
      incr read_registers
    }
  }
}
utl::info FLW 35 "$read_registers SRAM read registers moved to their pins"

# copies of registers with far loads

# On release 1.3 one register drove the ring select of a whole lane, 420 to
# 520 um from its loads and 1.33 ns from its clock to the first gate, and each
# of the two BIST expected bits drives 256 comparators in all eight banks,
# 3.4 ns of buffers before the first compare gate. Such a register gets a copy
# for each group of its loads that lies farther than copy_distance from it, a
# group spanning at most copy_span. A copy takes its original's data, reset
# and clock, and is chained for scan like any flop, so it holds the
# original's state whenever scan_en is low.
proc load_groups {loads span} {
  global dbu
  set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] == 1 || max($span_x, $span_y) <= $span * $dbu} {
    return [list $loads]
  }
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set order [lmap entry [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [$iterm getAvgXY] $axis]}]] {
    lindex $entry 0
  }]
  set half [expr {[llength $order] / 2}]
  return [concat [load_groups [lrange $order 0 [expr {$half - 1}]] $span] [load_groups [lrange $order $half end] $span]]
}

set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set copied [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![tcl::mathfunc::max 0 {*}[lmap pattern [regexp -all -inline {\S+} $settings(copy_registers)] {string match $pattern $name}]]} {
    continue
  }
  set q [$inst findITerm Q]
  set loads [lmap iterm [[$q getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  lassign [$q getAvgXY] found x y
  set count 0
  foreach group [load_groups $loads $settings(copy_span)] {
    set group_x [expr {[::tcl::mathop::+ {*}[lmap iterm $group {lindex [$iterm getAvgXY] 1}]] / [llength $group]}]
    set group_y [expr {[::tcl::mathop::+ {*}[lmap iterm $group {lindex [$iterm getAvgXY] 2}]] / [llength $group]}]
    if {abs($group_x - $x) + abs($group_y - $y) <= $settings(copy_distance) * $dbu} {
      continue
    }
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_copy$count]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set net [odb::dbNet_create $block [[$q getNet] getName]_copy$count]
    [$copy findITerm Q] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation $group_x $group_y
    $copy setPlacementStatus PLACED
    incr count
  }
  dict set copied $name $count
}
if {[dict size $copied] == 0} {
  utl::error FLW 37 "no register matches copy_registers"
}
dict for {name count} $copied {
  utl::info FLW 38 "$name: $count copies"
}

# scan chains
proc pad_core_net {port} {
  global block
  set bterm [$block findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "CORE"} {
      continue
    }
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [[$pin getMTerm] getName] ne "pad" && [$net getSigType] eq "SIGNAL"} {
        return $net
      }
    }
  }
  utl::error FLW 20 "no pad net for port $port"
}

# A flop's domain is the clock pad found by tracing its clock back through
# buffers, clock gates and the functional input of each clock mux.
proc clock_source {net} {
  global clock_of
  if {[info exists clock_of([$net getName])]} {
    return $clock_of([$net getName])
  }
  set source ""
  foreach bterm [$net getBTerms] {
    set source [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_IOPad* { set input pad }
      sg13g2_mux2_* { set input A0 }
      sg13g2_slgcp_* { set input CLK }
      default { set input A }
    }
    if {$input eq "pad"} {
      set source [[[$inst findITerm pad] getNet] getName]
    } else {
      set source [clock_source [[$inst findITerm $input] getNet]]
    }
  }
  set clock_of([$net getName]) $source
  return $source
}

set scan_enable [pad_core_net scan_en]
set test_mode [pad_core_net test_mode]
set domain_order {core_clk adc_clk dl_clk}
set band 50.0
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set entries {}
set unscanned 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $settings(scan_flop_masters) $master] < 0} {
    if {[string match sg13g2_*df* $master]} {
      incr unscanned
    }
    continue
  }
  set domain [clock_source [[$inst findITerm CLK] getNet]]
  set rank [lsearch -exact $domain_order $domain]
  if {$rank < 0} {
    utl::error FLW 21 "[$inst getName] is clocked from $domain"
  }
  lassign [$inst getLocation] x y
  set row [expr {int($y / $dbu / $band)}]
  if {$row % 2} {
    set x [expr {-$x}]
  }
  lappend entries [list $inst $rank $row $x]
}
if {$unscanned > 0} {
  utl::error FLW 22 "$unscanned flops have no scan equivalent"
}

# Domains follow one another, each in a serpentine of 50 um bands. A domain
# starts at the corner nearest the end of the one before, because a hop
# across the core left a long single-layer net that broke the antenna rule.
proc serpentine {entries descending mirrored} {
  set order [lmap entry $entries {
    lassign $entry inst rank row x
    if {$mirrored} {
      set x [expr {-$x}]
    }
    list $inst $rank $row $x
  }]
  set order [lsort -integer -index 3 $order]
  return [lsort -integer {*}[expr {$descending ? "-decreasing" : ""}] -index 2 $order]
}

proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

set flops {}
for {set rank 0} {$rank < [llength $domain_order]} {incr rank} {
  set members [lsearch -all -inline -integer -index 1 $entries $rank]
  if {[llength $members] == 0} {
    continue
  }
  set best ""
  foreach descending {0 1} {
    foreach mirrored {0 1} {
      set order [serpentine $members $descending $mirrored]
      set hop [expr {[llength $flops] ? [distance [lindex $flops end] [lindex $order 0 0]] : 0}]
      if {$best eq "" || $hop < $best_hop} {
        set best $order
        set best_hop $hop
      }
    }
  }
  lappend flops {*}[lmap entry $best {lindex $entry 0}]
}

proc not_first_stage {members} {
  set index 0
  while {[string match *stage1* [[lindex $members $index] getName]]} {
    incr index
  }
  return [linsert [lreplace $members $index $index] 0 [lindex $members $index]]
}

set chains $settings(scan_chains)
set total [llength $flops]
set start 0
set report [open $report_dir/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
  set members [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length

  # no chain ends on a synchronizer's first stage
  set members [lreverse [not_first_stage [lreverse [not_first_stage $members]]]]

  # scan_out[i] is a gate of test_mode and the chain tail, whose input moves to the last flop
  set tail_loads {}
  foreach iterm [[pad_core_net scan_out\[$chain\]] getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach pin [[$iterm getInst] getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne $test_mode} {
          lappend tail_loads $pin
        }
      }
    }
  }
  if {[llength $tail_loads] != 1} {
    utl::error FLW 23 "scan_out\[$chain\] has no single chain tail input"
  }

  set previous [pad_core_net scan_in\[$chain\]]
  set domains {}
  foreach inst $members {
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    lappend domains [clock_source [[$inst findITerm CLK] getNet]]
  }
  foreach iterm $tail_loads {
    $iterm disconnect
    $iterm connect $previous
  }
  puts $report [format "chain %d  length %5d  first %s  last %s  domains %s" $chain $length \
    [[lindex $members 0] getName] [[lindex $members end] getName] [lsort -unique $domains]]
}
close $report

# checks on constraints, macros and supplies
estimate_parasitics -placement
set file $report_dir/check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $file
set handle [open $file]
set findings {}
foreach line [split [read $handle] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning:* $name]} {
    continue
  }

  # the forwarded clock's port is the source of up_clk, which is timed as a clock
  set port [get_ports -quiet $name]
  if {$port ne "" && [sta::is_clock_src [sta::get_port_pin $port]]} {
    continue
  }
  lappend findings $name
}
close $handle
if {[llength $findings]} {
  utl::warn FLW 29 "check_setup: [lrange $findings 0 9]"
  utl::error FLW 24 "check_setup found problems, see $file"
}

set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
      || $x % $grid || $y % $grid} {
    utl::error FLW 25 "[$inst getName] is not placed legally"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 26 "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

global_connect
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::warn FLW 27 "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr floating
    }
  }
}
if {$floating} {
  utl::error FLW 28 "$floating supply pins are not connected"
}
# cells are not on rows yet, so only the grid itself is checked here
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build_dir/4_1_global.odb

# CI stops here, because its checks need the constraints, macros, supplies
# and scan chains but not the repair, which takes most of the stage.
if {[info exists ::env(PLACE_STOP)] && $::env(PLACE_STOP) eq "global"} {
  exit
}

# repair and legalize

# scan_en reaches every flop and test_mode every clock gate, reset bypass
# and SRAM wrapper, but both are constant in func and repair_design leaves
# constant nets alone, so their case analysis is lifted for the repair.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# channel mouth buffers

# The global router takes each SRAM layer's obstruction as one box over the
# whole macro, so it finds no vertical track across an SRAM. A net that joins
# two pair channels, or a channel and the area above the column, would then
# cross a macro. Each channel's loads of such a net get a buffer of their own
# at the channel's mouth on the driver's side, and the wire between channels
# runs in the strip beside the column.
foreach inst [$block getInsts] {
  if {[regexp {gen_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank] && [[$inst getMaster] isBlock]} {
    set sram_box($bank) [$inst getBBox]
  }
}
set halo [expr {round($settings(sram_halo) * $dbu)}]
set column_x1 [expr {[$sram_box(0) xMin] - $halo}]
set column_x2 [expr {[$sram_box(0) xMax] + $halo}]
set column_middle [expr {($column_x1 + $column_x2) / 2}]
set column_top [$sram_box(7) yMax]
set pin_depth [expr {round(5.0 * $dbu)}]

proc column_area {x y} {
  global column_x1 column_x2 column_top sram_box pin_depth
  if {$x < $column_x1 || $x > $column_x2} {
    return ""
  }
  if {$y > $column_top} {
    return north
  }
  for {set pair 0} {$pair < 4} {incr pair} {
    if {$y >= [$sram_box([expr {2 * $pair}]) yMax] - $pin_depth
        && $y <= [$sram_box([expr {2 * $pair + 1}]) yMin] + $pin_depth} {
      return $pair
    }
  }
  return ""
}

set clock_nets [dict create]
foreach clock_net [sta::find_all_clk_nets] {
  dict set clock_nets [$clock_net getName] 1
}

set buffer_master [[ord::get_db] findMaster $settings(mouth_buffer)]
set buffer_width [$buffer_master getWidth]
set mouth_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2 || [dict exists $clock_nets [$net getName]]} {
    continue
  }
  set driver_area ""
  set driver_x $column_middle
  set loads [dict create]
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    set area [column_area $x $y]
    if {[$iterm isOutputSignal]} {
      set driver_area $area
      set driver_x $x
    } elseif {[$iterm isInputSignal] && $area ne ""} {
      dict lappend loads $area $iterm
    }
  }
  set areas [lsort -unique [concat [dict keys $loads] [expr {$driver_area eq "" ? {} : [list $driver_area]}]]]
  if {[llength $areas] < 2} {
    continue
  }
  dict for {area pins} $loads {
    if {$area eq "north" || $area eq $driver_area} {
      continue
    }
    set channel_y1 [$sram_box([expr {2 * $area}]) yMax]
    set channel_y2 [$sram_box([expr {2 * $area + 1}]) yMin]
    set slot [incr mouth_slot($area,[expr {$driver_x < $column_middle}])]
    set y [expr {$channel_y1 + ($slot % 20) * ($channel_y2 - $channel_y1) / 20}]
    set step [expr {($slot / 20 + 2) * 4 * $buffer_width}]
    if {$driver_x < $column_middle} {
      set x [expr {$column_x1 - $step}]
    } else {
      set x [expr {$column_x2 + $step}]
    }
    set buffer [odb::dbInst_create $block $buffer_master mouth_buffer_$mouth_count]
    set buffered [odb::dbNet_create $block mouth_net_$mouth_count]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    foreach pin $pins {
      $pin disconnect
      $pin connect $buffered
    }
    incr mouth_count
  }
}
utl::info FLW 31 "$mouth_count channel mouth buffers"

model_forwarded_clock
repair_timing -setup -repair_tns 100 -setup_margin $settings(setup_margin_place)
global_connect
detailed_placement
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# reports
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -fields {slew cap fanout} > $report_dir/place_setup.txt
report_checks -path_delay min -scenes fast -fields {slew cap fanout} > $report_dir/place_hold.txt
report_design_area > $report_dir/place_area.txt

set mode [file rootname [file tail $sdc_file]]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set file [open $report_dir/place_summary.txt w]
puts $file [format "%-32s %10.3f ns" "setup WNS, $mode, slow" [expr {[sta::worst_slack_scene slow max] * 1e9}]]
puts $file [format "%-32s %10.3f ns" "setup TNS, $mode, slow" [expr {[sta::total_negative_slack_scene_cmd slow max] * 1e9}]]
puts $file [format "%-32s %10.3f ns" "hold WNS, $mode, fast" [expr {[sta::worst_slack_scene fast min] * 1e9}]]
puts $file [format "%-32s %10.3f ns" "hold TNS, $mode, fast" [expr {[sta::total_negative_slack_scene_cmd fast min] * 1e9}]]
puts $file [format "%-32s %10d" "standard cells" $cells]
puts $file [format "%-32s %10.0f um2" "standard cell area" $cell_area]
close $file

write_db $build_dir/4_place.odb.tmp
file rename -force $build_dir/4_place.odb.tmp $build_dir/4_place.odb
