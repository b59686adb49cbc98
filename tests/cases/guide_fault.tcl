# The guide check of the global route stage (flow/guides.tcl) on a globally
# routed database: it must find no stale guides as stored, and must report
# stale guides once 200 logic cells have moved 60 um to the east without a
# new global route, which is what the incremental route after repair had left
# on the second layout.
source flow/setup.tcl
source flow/guides.tcl

read_db $::env(ODB)
set block [ord::get_db_block]

lassign [guide_check $block] stale unguided
puts "as stored: [llength $stale] nets with stale guides, [llength $unguided] without guides"
if {[llength $stale] != 0} {
  puts "guide-fault FAIL  the stored global routes already have stale guides"
  exit 1
}

set moved 0
foreach inst [$block getInsts] {
  if {[$inst isBlock] || [$inst getPlacementStatus] ne "PLACED" || ![string match _* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + 60 * [$block getDbUnitsPerMicron]}] $y
  incr moved
  if {$moved == 200} {
    break
  }
}
lassign [guide_check $block] stale unguided
puts "after moving $moved cells: [llength $stale] nets with stale guides"
if {[llength $stale] == 0} {
  puts "guide-fault FAIL  the check passed moved cells"
  exit 1
}
puts "guide-fault PASS  the check found the moved cells' nets"
