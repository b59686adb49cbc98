source flow/setup.tcl
source flow/settings.tcl

# Insertion delay (minimum, mean, maximum of the rising edge's arrival at
# every register, latch, clock gate and SRAM clock pin) and skew of each
# clock in one mode at one corner. The parasitics are the SPEF given, or the
# calibrated placement estimate.
set mode $::env(MODE)
set corner $::env(CORNER)
set ::clock_tree_built 1
set corners [list $corner]
read_stage $::env(ODB)
read_sdc constraints/$mode.sdc
sta::set_analysis_type_cmd on_chip_variation
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set source "extraction [file tail $::env(SPEF)]"
} else {
  source flow/settings/rc.tcl
  calibrated_rc_$corner $corner
  estimate_parasitics -placement
  set source "calibrated placement estimate"
}
sta::worst_slack_cmd max

proc sink_arrival {pin clock} {
  global corner
  set vertex [lindex [$pin vertices] 0]
  set arrival ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lrange [$path tag] 1 3] eq [list $corner ^max $clock]} {
      set arrival [sta::time_sta_ui [$path arrival]]
      break
    }
  }
  $paths finish
  return $arrival
}

set output [open $::env(OUTPUT) w]
puts $output "$mode at $corner, $source, [file tail $::env(ODB)]"
puts $output [format "%-9s %6s %8s %8s %8s %8s" clock sinks min mean max skew]
set failed 0
foreach clock [get_clocks *] {
  set name [get_name $clock]
  if {[get_property $clock is_generated] && $name eq "up_clk"} {
    continue
  }
  set pins [all_registers -clock $name -clock_pins]
  set arrivals {}
  set named {}
  foreach pin $pins {
    set arrival [sink_arrival $pin $name]
    if {$arrival eq ""} {
      continue
    }
    lappend arrivals $arrival
    lappend named [list $arrival [get_full_name $pin]]
  }
  set extremes($name) [lsort -real -index 0 $named]
  if {[llength $arrivals] == 0} {
    puts $output [format "%-9s no sink with an arrival" $name]
    incr failed
    continue
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]
  puts $output [format "%-9s %6d %8.3f %8.3f %8.3f %8.3f" $name [llength $arrivals] $low $mean $high [expr {$high - $low}]]
}

# the earliest and latest sinks of each clock
foreach name [lsort [array names extremes]] {
  puts $output "$name earliest:"
  foreach entry [lrange $extremes($name) 0 4] {
    puts $output [format "  %8.3f  %s" {*}$entry]
  }
  puts $output "$name latest:"
  foreach entry [lrange $extremes($name) end-4 end] {
    puts $output [format "  %8.3f  %s" {*}$entry]
  }
}
close $output
if {$failed} {
  utl::error FLW 97 "$failed clocks without sink arrivals"
}
