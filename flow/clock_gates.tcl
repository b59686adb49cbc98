# Clock gates as leaves of the tree, sourced by the tree stage before the tree
# is built.
#
# A gate that drives more than a leaf cluster's registers got a subtree of
# its own from the tree builder, two or three buffer levels below the gate,
# and the free registers were then padded with buffer chains to the gated
# ones' latency (3.3 ns at the slow corner on the third layout). Each such
# gate is copied instead, once for every cluster of at most eight of its
# registers, and the copy placed at the cluster's centre. Every gated
# register is then one gate below the tree, as a free one is one buffer below
# it, and the gates' outputs are left out of the tree builder's nets.

proc gate_clusters {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set xs [lmap iterm $sinks {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $sinks {lindex [$iterm getAvgXY] 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set order [lmap entry [lsort -integer -index 1 [lmap iterm $sinks {list $iterm [lindex [$iterm getAvgXY] $axis]}]] {
    lindex $entry 0
  }]
  # halves that are whole clusters where possible
  set count [llength $order]
  set clusters [expr {($count + $size - 1) / $size}]
  set split [expr {($clusters / 2) * $count / $clusters}]
  return [concat [gate_clusters [lrange $order 0 [expr {$split - 1}]] $size] \
    [gate_clusters [lrange $order $split end] $size]]
}

set gate_outputs {}
set gate_copies 0
foreach inst [$block getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set clusters [gate_clusters $sinks $settings(cts_cluster_size)]
  $inst setLocation {*}[centroid [lindex $clusters 0]]
  lappend gate_outputs $net
  foreach cluster [lrange $clusters 1 end] {
    set name [$inst getName]_leaf_$gate_copies
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy_net setSigType CLOCK
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $copy_net
    foreach iterm $cluster {
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation {*}[centroid $cluster]
    $copy setPlacementStatus PLACED
    lappend gate_outputs $copy_net
    incr gate_copies
  }
}
utl::info FLW 34 "clock gates copied to leaf clusters: $gate_copies copies, [llength $gate_outputs] gated leaf nets"
