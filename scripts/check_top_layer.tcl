# Signals and clocks on Metal1 to Metal5 of a routed database: no signal or
# clock wire or via above Metal5, and no port shape above it other than on
# a bond pad.
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top [[$tech findLayer Metal5] getRoutingLevel]

proc above {layer} {
  global top
  if {[$layer getType] eq "CUT"} {
    set layer [$layer getLowerLayer]
  }
  return [expr {[$layer getRoutingLevel] > $top}]
}

set errors 0
set wired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr wired
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set layer [$shape cget -layer]
        if {[above $layer]} {
          puts "[$net getName]: wire on [$layer getName]"
          incr errors
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [above [$box getTechLayer]]} {
        puts "[$net getName]: special wire on [[$box getTechLayer] getName]"
        incr errors
      }
    }
  }
}

# port shapes above Metal5 lie on a bond pad
set pads {}
foreach inst [$block getInsts] {
  if {[string match bondpad* [[$inst getMaster] getName]]} {
    lappend pads [$inst getBBox]
  }
}
set ports_above 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {![above [$box getTechLayer]]} {
        continue
      }
      incr ports_above
      set inside 0
      foreach pad $pads {
        if {[$box xMin] >= [$pad xMin] && [$box xMax] <= [$pad xMax]
            && [$box yMin] >= [$pad yMin] && [$box yMax] <= [$pad yMax]} {
          set inside 1
        }
      }
      if {!$inside} {
        puts "[$bterm getName]: port shape on [[$box getTechLayer] getName] off the bond pads"
        incr errors
      }
    }
  }
}

if {$wired == 0} {
  puts "top-layer FAIL: no routed net in $::env(ODB)"
  exit 1
}
if {$errors} {
  puts "top-layer FAIL: $errors signal shapes above Metal5"
  exit 1
}
puts "top-layer PASS: $wired routed nets on Metal1 to Metal5, $ports_above port shapes above Metal5, all on bond pads"
