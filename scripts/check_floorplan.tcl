source flow/setup.tcl
source flow/settings.tcl

set failures 0

proc result {ok name figure} {
  global failures
  if {$ok} {
    puts [format "PASS  %-22s %s" $name $figure]
  } else {
    puts [format "FAIL  %-22s %s" $name $figure]
    incr failures
  }
}

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  puts "FAIL  database              cannot read [expr {[info exists ::env(ODB)] ? $::env(ODB) : {(ODB not set)}}]"
  exit 1
}
read_stage $::env(ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc overlaps {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
    && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# square core
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
result [expr {[$core dx] == [$core dy] && abs($core_width - $settings(core_side)) < 0.001}] \
  core [format "%.2f x %.2f um (setting %.2f)" $core_width $core_height $settings(core_side)]

# utilization: cells without fill, taps and decap, and the macros, over the core
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP}
      && ![string match sg13g2_decap* [$master getName]] && ![string match sg13g2_fill* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$core_width * $core_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# before the clock trees the growth that the core was sized for is added
set tree_built 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set tree_built 1
    break
  }
}
if {$tree_built} {
  set judged $utilization
  set basis "clock trees built"
} else {
  set judged [expr {100.0 * ($cell_area * (1.0 + $settings(cell_growth)) + $macro_area) / $core_area}]
  set basis [format "%.1f%% with %.0f%% growth" $judged [expr {100 * $settings(cell_growth)}]]
}
result [expr {abs($judged - $settings(utilization_target)) <= $settings(utilization_tolerance)}] \
  utilization [format "%.1f%%, %s (cells %.0f um2, macros %.0f um2; target %.1f +- %.1f)" \
  $utilization $basis $cell_area $macro_area $settings(utilization_target) $settings(utilization_tolerance)]

# keep-out in the south-east corner of the core
set side [expr {round($settings(keepout_side) * $dbu)}]
set keepout [list [expr {[$core xMax] - $side}] [$core yMin] [$core xMax] [expr {[$core yMin] + $side}]]
set cells_inside {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {PAD PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER PAD_SPACER COVER}
      && [overlaps [box_list [$inst getBBox]] $keepout]} {
    lappend cells_inside [$inst getName]
  }
}
set rows_inside 0
foreach row [$block getRows] {
  if {[overlaps [box_list [$row getBBox]] $keepout]} {
    incr rows_inside
  }
}
result [expr {[llength $cells_inside] == 0 && $rows_inside == 0}] keepout-cells \
  "[llength $cells_inside] cells [lrange $cells_inside 0 2], $rows_inside rows in the $settings(keepout_side) um corner"

set low_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set shapes_inside 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      if {[llength [lmap layer $layers {expr {$layer in $low_layers ? 1 : [continue]}}]]
          && [overlaps [box_list $box] $keepout]} {
        incr shapes_inside
      }
    }
  }
}
set guarded {}
foreach obstruction [$block getObstructions] {
  if {[box_list [$obstruction getBBox]] eq $keepout} {
    lappend guarded [[[$obstruction getBBox] getTechLayer] getName]
  }
}
set unguarded [lmap layer $low_layers {expr {$layer in $guarded ? [continue] : $layer}}]
result [expr {$shapes_inside == 0 && [llength $unguarded] == 0}] keepout-grid \
  "$shapes_inside grid shapes below TopMetal2; unguarded layers: [expr {[llength $unguarded] ? $unguarded : {none}}]"

# pads by edge and order
set die_side [$die dx]
set supply_master_token {}
foreach {token master} $settings(supply_masters) {
  dict set supply_master_token $master $token
}
foreach edge {west north east south} {
  set pads($edge) {}
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list [list west $x] [list east [expr {$die_side - $x}]] \
    [list south $y] [list north [expr {$die_side - $y}]]]
  set edge [lindex [lsort -integer -index 1 $distances] 0 0]
  if {[dict exists $supply_master_token $master]} {
    set token [dict get $supply_master_token $master]
  } else {
    set token ""
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] eq "pad" && [$iterm getNet] ne "NULL"} {
        foreach bterm [[$iterm getNet] getBTerms] {
          set token [$bterm getName]
        }
      }
    }
  }
  set along [expr {$edge in {west east} ? $y : $x}]
  lappend pads($edge) [list $token $along $master $x $y]
}
foreach edge {west north east south} {
  set order [lsort -integer -index 1 $pads($edge)]
  if {$edge eq "east"} {
    set order [lreverse $order]
  }
  set found [lmap pad $order {lindex $pad 0}]
  set expected $settings(pads_$edge)
  set first_difference ""
  for {set index 0} {$index < max([llength $found], [llength $expected])} {incr index} {
    if {[lindex $found $index] ne [lindex $expected $index]} {
      set first_difference "; position $index has [lindex $found $index], expected [lindex $expected $index]"
      break
    }
  }
  result [expr {$first_difference eq ""}] pads-$edge "[llength $found] pads$first_difference"
}

set half [expr {$die_side / 2}]
set south_east {}
foreach edge {east south} {
  foreach pad $pads($edge) {
    lassign $pad token along master x y
    if {$token in {vdd vss} && $x > $half && $y < $half} {
      lappend south_east $token
    }
  }
}
result [expr {[llength $south_east] == 0}] supply-pads \
  "[llength $south_east] core supply pads in the south-east quarter"

# SRAM column: pairs stacked south to north, the lower one mirrored, pins facing the channel
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $settings(sram_master)
      && [regexp {gen_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    set sram($bank) $inst
    lappend srams $bank
  }
}
set problems {}
if {[lsort -integer $srams] ne {0 1 2 3 4 5 6 7}} {
  lappend problems "banks found: [lsort -integer $srams]"
} else {
  for {set bank 0} {$bank < 8} {incr bank} {
    set inst $sram($bank)
    set box [$inst getBBox]
    set pin_box [[$inst findITerm A_CLK] getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set pins_up [expr {$pin_y - [$box yMin] > [$box yMax] - $pin_y}]
    if {$bank % 2 == 0} {
      if {[$inst getOrient] ne "MX" || !$pins_up} {
        lappend problems "bank $bank is [$inst getOrient] with pins [expr {$pins_up ? {up} : {down}}]"
      }
      set upper [[$sram([expr {$bank + 1}]) getBBox] yMin]
      set channel [microns [expr {$upper - [$box yMax]}]]
      set channels([expr {$bank / 2}]) $channel
    } elseif {[$inst getOrient] ne "R0" || $pins_up} {
      lappend problems "bank $bank is [$inst getOrient] with pins [expr {$pins_up ? {up} : {down}}]"
    }
    if {$bank > 0 && [$box yMin] <= [[$sram([expr {$bank - 1}]) getBBox] yMax]} {
      lappend problems "bank $bank is not above bank [expr {$bank - 1}]"
    }
    if {[$box xMin] != [[$sram(0) getBBox] xMin]} {
      lappend problems "bank $bank is out of the column"
    }
  }
  set channel_list [lmap pair {0 1 2 3} {format %.1f $channels($pair)}]
  foreach width $channel_list {
    if {abs($width - $settings(pair_channel)) > 5.0} {
      lappend problems "pair channel of $width um"
    }
  }
}
result [expr {[llength $problems] == 0}] srams \
  [expr {[llength $problems] ? [join $problems {; }] : "8 banks in 4 pairs, channels $channel_list um"}]

# scan chains from scan_in[i] to scan_out[i]
proc pad_core_net {port} {
  global block
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    return NULL
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [[$pin getMTerm] getName] ne "pad" && [$net getSigType] eq "SIGNAL"} {
        return $net
      }
    }
  }
  return NULL
}

set stitched 0
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $settings(scan_flop_masters)} {
    incr scan_flops
    if {[[$inst findITerm SCD] getNet] ne "NULL"} {
      incr stitched
    }
  }
}
if {$stitched == 0} {
  puts [format "NOTE  %-22s %s" scan-chains "none stitched yet ($scan_flops scan flops)"]
} else {
  set lengths {}
  set problems {}
  for {set chain 0} {$chain < $settings(scan_chains)} {incr chain} {
    set net [pad_core_net scan_in\[$chain\]]
    set out_net [pad_core_net scan_out\[$chain\]]
    set length 0
    set first ""
    set last ""
    set visited [dict create]
    while {$net ne "NULL" && ![dict exists $visited [$net getName]]} {
      dict set visited [$net getName] 1
      set next NULL
      set nets [list $net]
      while {[llength $nets] && $next eq "NULL"} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
          set inst [$iterm getInst]
          set pin [[$iterm getMTerm] getName]
          if {$pin eq "SCD" && $next eq "NULL"} {
            set next [[$inst findITerm Q] getNet]
            if {$first eq ""} {
              set first [$inst getName]
            }
            set last [$inst getName]
            incr length
          } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            # repair buffers and hold delay cells may sit between a flop and the next one in the chain
            lappend nets [[$inst findITerm X] getNet]
          }
        }
      }
      if {$next eq "NULL"} {
        break
      }
      set net $next
    }
    set reaches_out 0
    set nets [list $net]
    while {[llength $nets]} {
      set nets [lassign $nets current]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] eq $out_net} {
            set reaches_out 1
          } elseif {[$pin isOutputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            lappend nets [$pin getNet]
          }
        }
      }
    }
    if {!$reaches_out} {
      lappend problems "chain $chain does not reach scan_out\[$chain\]"
    }
    if {[string match *stage1* $first] || [string match *stage1* $last]} {
      lappend problems "chain $chain ends on a synchronizer's first stage"
    }
    lappend lengths $length
  }
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  set total [tcl::mathop::+ {*}$lengths]
  if {$spread > 1} {
    lappend problems "lengths differ by $spread"
  }
  if {$total != $scan_flops} {
    lappend problems "[expr {$scan_flops - $total}] scan flops outside the chains"
  }
  foreach edge {south} {
    foreach port [concat [lmap chain {0 1 2 3} {format scan_in\[%d\] $chain}] \
        [lmap chain {0 1 2 3} {format scan_out\[%d\] $chain}]] {
      if {$port ni [lmap pad $pads(south) {lindex $pad 0}]} {
        lappend problems "$port is not on the south edge"
      }
    }
  }
  result [expr {[llength $problems] == 0}] scan-chains \
    "lengths $lengths[expr {[llength $problems] ? "; [join $problems {; }]" : {}}]"
}

# signal routing on Metal1 to Metal5 only, and none of it in the keep-out
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      foreach layer $layers {
        lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set routed 0
set high_wires 0
set wired_inside 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
    continue
  }
  incr routed
  set high 0
  set inside 0
  foreach shape [wire_shapes [$net getWire]] {
    if {[lindex $shape 0] ni $signal_layers} {
      set high 1
    }
    if {[overlaps [lrange $shape 1 4] $keepout]} {
      set inside 1
    }
  }
  incr high_wires $high
  incr wired_inside $inside
}
set min_layer [$block getMinRoutingLayer]
set max_layer [$block getMaxRoutingLayer]
set max_name [expr {$max_layer > 0 ? [[$tech findRoutingLayer $max_layer] getName] : "unset"}]
result [expr {$max_layer > 0 && $max_layer <= 5 && $high_wires == 0}] routing-layers \
  "signal layers [expr {$min_layer > 0 ? [[$tech findRoutingLayer $min_layer] getName] : {unset}}] to $max_name, $routed routed nets, $high_wires above Metal5"
result [expr {$wired_inside == 0}] keepout-wiring "$wired_inside routed nets in the keep-out"

if {$failures} {
  puts "$failures checks failed"
  exit 1
}
puts "all checks passed"
