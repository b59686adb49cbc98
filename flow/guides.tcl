# Checks on a design's global routes and wires, shared by the global route
# and the repair on the routed design.

# Nets with a pin more than one gcell outside their guides, and nets with two
# or more pins and no guide. A pin's centre may lie just past the edge of the
# gcell that holds its shapes, hence the one gcell. With unrouted set, only
# the nets without wires count, which are those that a detailed route lays.
# Returns {stale unguided}.
proc guide_check {block {unrouted 0}} {
  set stale {}
  set unguided {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {$unrouted && [$net getWire] ne "NULL"} {
      continue
    }
    set boxes [lmap guide [$net getGuides] {$guide getBox}]
    if {[llength $boxes] == 0} {
      lappend unguided [$net getName]
      continue
    }
    set first [lindex $boxes 0]
    set gcell [expr {min([$first dx], [$first dy])}]
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        continue
      }
      set inside 0
      foreach box $boxes {
        if {$x >= [$box xMin] - $gcell && $x <= [$box xMax] + $gcell
            && $y >= [$box yMin] - $gcell && $y <= [$box yMax] + $gcell} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        lappend stale [$net getName]
        break
      }
    }
  }
  return [list $stale $unguided]
}

# The detailed router reads back a wire in which a turn is followed by a
# point with an extension as one diagonal segment, and stops (DRT-1010). It
# writes such wires itself at the SRAM pins and the pads. Before a detailed
# route on a routed design, every wire with an extended point is removed, so
# that the router lays those nets again. Returns the number of nets.
proc remove_extended_wires {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set extended 0
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op == $odb::dbWireDecoder_POINT_EXT} {
        set extended 1
        break
      }
    }
    if {$extended} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}
