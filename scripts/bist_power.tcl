set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set odb $::env(ODB)
set stage [file rootname [file tail $odb]]
set scope power_window/bench/dut
set sram RM_IHPSG13_1P_256x64_c2_bm_bist

proc fail {message} {
  puts "bist-power FAIL  $message"
  exit 1
}

# clocks are propagated from the tree onwards
if {![string match {[1-4]_*} $stage]} {
  set ::clock_tree_built 1
}

# typical corner
foreach lib [list sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C ${sram}_typ_1p20V_25C] {
  read_liberty $platform_dir/lib/$lib.lib
}
read_db $odb
read_sdc constraints/func.sdc

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics [file tail $::env(SPEF)]
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set srams [get_cells -filter "ref_name == $sram" *]
if {[llength $srams] != 8} {
  fail "[llength $srams] SRAMs found in $odb, expected 8"
}
set bist_enables {}
foreach inst $srams {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] eq "A_BIST_EN"} {
      lappend bist_enables $pin
    }
  }
}
set pins [concat [get_pins -hierarchical *] [get_ports *]]

proc measure {run} {
  global scope srams bist_enables pins
  foreach file [list $run.vcd $run.log] {
    if {![file isfile $file] || [file size $file] == 0} {
      fail "no $file"
    }
  }
  set file [open $run.log]
  set log [read $file]
  close $file
  if {![regexp -line {^power window (\w+)  from ([0-9.]+) us to ([0-9.]+) us$} $log -> name start end]} {
    fail "no power window in $run.log"
  }

  # A real in the trace is refused before read_vcd, which misreads the
  # identifier after a real value as a value change or a time of its own.
  set file [open $run.vcd]
  while {[gets $file line] >= 0 && ![string match {$enddefinitions*} $line]} {
    if {[regexp {^\s*\$var\s+(real|realtime|string)\s+\S+\s+\S+\s+(\S+)} $line -> type variable]} {
      close $file
      fail "$run.vcd traces the $type $variable, which read_vcd cannot parse"
    }
  }
  close $file

  # A pin keeps the activity of an earlier VCD unless this one names it, so the
  # count of this read is checked as well as the state after it.
  sta::redirect_string_begin
  set status [catch {read_vcd -scope $scope $run.vcd} error]
  set read [sta::redirect_string_end]
  if {$status} {
    fail "read_vcd of $run.vcd stopped with '$error'"
  }
  if {![regexp -line {^Annotated (\d+) pin activities\.$} $read -> count]} {
    fail "no count of annotated pins from read_vcd of $run.vcd"
  }
  if {$count < 0.9 * [llength $pins]} {
    fail "$count of [llength $pins] pins annotated from $run.vcd"
  }

  # report_activity_annotation counts some pins twice, so they are counted here
  set annotated 0
  foreach pin $pins {
    if {[lindex [get_property $pin activity] 2] in {vcd clock}} {
      incr annotated
    }
  }
  if {$annotated < 0.9 * [llength $pins]} {
    fail "$annotated of [llength $pins] pins with a known activity after $run.vcd"
  }

  set bist_duty 0.0
  set bist_duties {}
  foreach pin $bist_enables {
    lassign [get_property $pin activity] density duty origin
    if {$origin ne "vcd"} {
      fail "[get_full_name $pin] not annotated from $run.vcd"
    }
    set bist_duty [expr {$bist_duty + $duty}]
    lappend bist_duties $duty
  }

  sta::redirect_string_begin
  report_power
  set report [sta::redirect_string_end]
  set file [open $run.power.txt w]
  puts -nonewline $file $report
  close $file
  set columns {\s+\S+\s+\S+\s+\S+\s+([0-9.eE+-]+)\s}
  if {![regexp -line "^Total$columns" $report -> total] || ![regexp -line "^Macro$columns" $report -> macro]} {
    fail "no total or macro power in $run.power.txt"
  }
  if {!($total > 0.0)} {
    fail "total power $total W in $run.power.txt"
  }

  set sram_power {}
  foreach inst $srams {
    lappend sram_power [expr {[lindex [sta::instance_power $inst [sta::cmd_scene]] 3] * 1e3}]
  }

  return [dict create name $name start $start end $end annotated $annotated pins [llength $pins] \
    bist_duty $bist_duty bist_duties $bist_duties sram_power $sram_power \
    total [expr {$total * 1e3}] macro [expr {$macro * 1e3}]]
}

set bist [measure $::env(BIST)]
set reference [measure $::env(REFERENCE)]

puts ""
puts "typical corner, $stage, parasitics from $parasitics"
puts [format "%-10s %-22s %10s %10s %14s %18s" run window "total mW" "SRAM mW" "SRAMs in BIST" "pins annotated"]
foreach run [list $bist $reference] {
  puts [format "%-10s %-22s %10.2f %10.2f %14.2f %18s" [dict get $run name] \
    "[dict get $run start] to [dict get $run end] us" [dict get $run total] [dict get $run macro] \
    [dict get $run bist_duty] "[dict get $run annotated] of [dict get $run pins]"]
}

# The SRAM views charge a BIST access to every macro whose A_BIST_MEN is high,
# whatever its A_BIST_EN, so each bank is listed with its BIST enable.
puts ""
puts [format "%-42s %14s %10s %10s" SRAM "A_BIST_EN duty" "bist mW" "[dict get $reference name] mW"]
for {set index 0} {$index < 8} {incr index} {
  puts [format "%-42s %14.2f %10.2f %10.2f" [get_full_name [lindex $srams $index]] \
    [lindex [dict get $bist bist_duties] $index] [lindex [dict get $bist sram_power] $index] \
    [lindex [dict get $reference sram_power] $index]]
}
puts ""

# one pair is under test throughout a BIST window, and none in the other
if {[dict get $bist name] ne "bist" || [dict get $bist bist_duty] < 1.9} {
  fail "the BIST window holds [format %.2f [dict get $bist bist_duty]] SRAMs under test, expected a pair"
}
if {[dict get $reference bist_duty] > 0.01} {
  fail "the [dict get $reference name] window holds SRAMs under test"
}

set bist_total [dict get $bist total]
set reference_total [dict get $reference total]
if {$bist_total <= $reference_total} {
  puts [format "bist-power PASS  BIST %.2f mW, %s %.2f mW" $bist_total [dict get $reference name] $reference_total]
} else {
  puts [format "bist-power FAIL  BIST %.2f mW above %s %.2f mW" $bist_total [dict get $reference name] $reference_total]
  exit 1
}
