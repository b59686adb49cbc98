# Clock gates as leaves of the tree, sourced by the tree stage before the tree
# is built.
#
# A gate that drives more than a leaf cluster's registers got a subtree of
# its own from the tree builder, two or three buffer levels below the gate,
# and the free registers were then padded with buffer chains to the gated
# ones' latency (3.3 ns at the slow corner on the third layout). Each such
# gate is copied instead, once for every cluster of at most eight of its
# registers, and the gates' outputs are left out of the tree builder's nets.
#
# The fourth layout hung each cluster directly on its gate. sg13g2_slgcp_1 is
# the kit's only clock-gate drive and reached 150 ps of slew at the typical
# corner with about 30 fF, so 8,555 register clock pins missed the clock slew
# limit, and clusters that spanned a pair channel clocked their registers up
# to 1.5 ns after the mean. A cluster now lies within one region of the
# column (a side, a channel, north or south of it), and a buffer beside the
# cluster drives its registers, so the gate itself sees one short net.

proc gate_region {iterm} {
  lassign [$iterm getAvgXY] found x y
  set region [column_region $x $y]
  if {$region eq "side"} {
    return [expr {$x < $::column_x1 ? "west" : "east"}]
  }
  return $region
}

# A cluster holds at most `size` registers and spans at most `diameter` um in
# x and in y. The fifth layout cut clusters by count alone, so six to eight of
# a bank's head registers that stood apart in the next pair channel became one
# cluster up to 757 um across, and their clock slew reached 207.5 ps at the
# typical corner against 150 ps. A cluster over the span is cut at the widest
# gap between neighbouring registers along its longer side.
proc gate_clusters {sinks size diameter} {
  set xs [lmap iterm $sinks {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $sinks {lindex [$iterm getAvgXY] 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set limit [expr {$diameter * $::dbu}]
  set count [llength $sinks]
  if {$count <= $size && ($count == 1 || max($span_x, $span_y) <= $limit)} {
    return [list $sinks]
  }
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set sorted [lsort -integer -index 1 [lmap iterm $sinks {list $iterm [lindex [$iterm getAvgXY] $axis]}]]
  set order [lmap entry $sorted {lindex $entry 0}]
  if {$count > $size} {
    # halves that are whole clusters where possible
    set clusters [expr {($count + $size - 1) / $size}]
    set split [expr {($clusters / 2) * $count / $clusters}]
  } else {
    # at the widest gap
    set split 1
    set widest -1
    for {set i 1} {$i < $count} {incr i} {
      set gap [expr {[lindex $sorted $i 1] - [lindex $sorted [expr {$i - 1}] 1]}]
      if {$gap > $widest} {
        set widest $gap
        set split $i
      }
    }
  }
  return [concat [gate_clusters [lrange $order 0 [expr {$split - 1}]] $size $diameter] \
    [gate_clusters [lrange $order $split end] $size $diameter]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match *lgcp* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
    lappend gates $inst
  }
}

set leaf_buffer [[ord::get_db] findMaster $settings(gate_leaf_buffer)]
set gate_copies 0
set leaf_buffers 0
set widest_cluster 0
foreach inst $gates {
  set net [[$inst findITerm GCLK] getNet]
  set regions [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend regions [gate_region $iterm] $iterm
    }
  }
  set clusters {}
  foreach region [lsort [dict keys $regions]] {
    lappend clusters {*}[gate_clusters [dict get $regions $region] $settings(cts_cluster_size) \
      $settings(gate_cluster_diameter)]
  }

  for {set index 0} {$index < [llength $clusters]} {incr index} {
    set cluster [lindex $clusters $index]
    if {$index == 0} {
      set gate $inst
    } else {
      set name [$inst getName]_leaf_$gate_copies
      set gate [odb::dbInst_create $block [$inst getMaster] $name]
      foreach pin {CLK GATE SCE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      incr gate_copies
    }

    # gate and buffer both at the cluster's centre
    set name clkbuf_gate_$leaf_buffers
    set buffer [odb::dbInst_create $block $leaf_buffer $name]
    set gate_net [odb::dbNet_create $block ${name}_in]
    set leaf_net [odb::dbNet_create $block ${name}_net]
    $gate_net setSigType CLOCK
    $leaf_net setSigType CLOCK
    foreach iterm $cluster {
      $iterm disconnect
      $iterm connect $leaf_net
    }
    [$gate findITerm GCLK] disconnect
    [$gate findITerm GCLK] connect $gate_net
    [$buffer findITerm A] connect $gate_net
    [$buffer findITerm X] connect $leaf_net
    lassign [centroid $cluster] x y
    foreach iterm $cluster {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set widest_cluster [expr {max($widest_cluster, abs($pin_x - $x), abs($pin_y - $y))}]
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr leaf_buffers
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
utl::info FLW 34 "clock gates copied to leaf clusters: $gate_copies copies, $leaf_buffers leaf buffers, \
  farthest register [format %.1f [expr {double($widest_cluster) / $dbu}]] um from its buffer"
