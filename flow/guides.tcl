# The check of a design's global routes, shared by the global route and the
# repair on the routed design.

# Nets with a pin more than one gcell outside their guides, and nets with two
# or more pins and no guide. A pin's centre may lie just past the edge of the
# gcell that holds its shapes, hence the one gcell. Returns {stale unguided}.
proc guide_check {block} {
  set stale {}
  set unguided {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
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
