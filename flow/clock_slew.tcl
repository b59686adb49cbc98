source flow/setup.tcl
source flow/settings.tcl

# Clock slew at every register clock pin at the typical corner, where the
# specification sets its 150 ps limit, in a session of its own with that
# corner alone loaded. Reads the database ODB and its unscaled extraction
# SPEF (C_UNIT 1 PF, as the sign-off reads the typical corner), and writes
# to OUT one line for each pin over LIMIT (ns): slew, pin, and the
# database's names of its instance, terminal and net. The first
# line gives the worst slew and the number of pins read.
foreach lib [list \
    $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    [sram_view typ_1p20V_25C]] {
  read_liberty $lib
}
read_db $::env(ODB)
if {[catch {exec grep -c -m1 {^\*C_UNIT 1 PF$} $::env(SPEF)}]} {
  utl::error FLW 101 "$::env(SPEF) is not an unscaled extraction"
}
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $sdc_file

set limit $::env(LIMIT)
set pins [all_registers -clock_pins]
if {[llength $pins] == 0} {
  utl::error FLW 102 "no register clock pins"
}
set worst 0.0
set over {}
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    utl::error FLW 103 "no slew at [get_full_name $pin]"
  }
  set worst [expr {max($worst, $slew)}]
  if {$slew > $limit} {
    set iterm [sta::sta_to_db_pin $pin]
    lappend over [list $slew [get_full_name $pin] [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [[$iterm getNet] getName]]
  }
}
set file [open $::env(OUT).tmp w]
puts $file [format "worst %.4f ns, %d register clock pins, %d over %.4f ns" $worst [llength $pins] [llength $over] $limit]
foreach row [lsort -real -decreasing -index 0 $over] {
  puts $file [join $row \t]
}
close $file
file rename -force $::env(OUT).tmp $::env(OUT)
utl::info FLW 104 "typical corner: worst register clock slew [format %.1f [expr {$worst * 1e3}]] ps, [llength $over] of [llength $pins] pins over [format %.1f [expr {$limit * 1e3}]] ps"
