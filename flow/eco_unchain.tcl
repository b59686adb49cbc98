# Chains of rebuffer cells, each driving only the next, that earlier repairs
# left on side paths. On the fourth layout the path from lane 0's active
# register to pair_taking_part[0]_reg ran through 30 of them (3.4 ns). They
# are removed after the tree's setup repair and ahead of the third round on
# the routed design, and the nets are then buffered afresh.
set chained {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  set input [[$inst findITerm A] getNet]
  if {$output eq "NULL" || $input eq "NULL"} {
    continue
  }
  set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set driver [$input getFirstOutput]
  set drives_chain [expr {[llength $loads] == 1 && [string match rebuffer* [[[lindex $loads 0] getInst] getName]]}]
  set driven_by_chain [expr {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]
    && [llength [$input getITerms]] == 2}]
  if {$drives_chain || $driven_by_chain} {
    lappend chained [$inst getName]
  }
}
utl::info FLW 77 "[llength $chained] buffers of rebuffer chains removed"

# the nets on both sides of each chain, whose wires no longer match
set merged {}
foreach name $chained {
  set inst [$block findInst $name]
  foreach pin {A X} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      lappend merged [$net getName]
    }
  }
}

# remove_buffers with no argument strips every buffer, the clock tree too
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
}
set unwired 0
foreach name [lsort -unique $merged] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
utl::info FLW 76 "$unwired merged nets lose their wires"
