source flow/setup.tcl
source flow/settings.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set odb $::env(ODB)
set stage [file rootname [file tail $odb]]

# clocks are propagated from the tree onwards
if {![string match {[1-4]_*} $stage]} {
  set ::clock_tree_built 1
}

read_stage $odb
read_sdc constraints/$mode.sdc
set_parasitics
if {[string match {[1-5]_*} $stage]} {
  estimate_parasitics -placement
} else {
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
}
model_forwarded_clock

# setup at the slow corner, hold at the fast one
if {$corner eq "slow"} {
  set check setup
  set side max
  set path_delay max
} else {
  set check hold
  set side min
  set path_delay min
}
set worst [expr {[sta::worst_slack_scene $corner $side] * 1e9}]
set total [expr {[sta::total_negative_slack_scene_cmd $corner $side] * 1e9}]

set file [open $report_dir/modes_${stage}_${mode}_$corner.txt w]
puts $file [format "%-6s %-8s %-6s %-5s WNS %8.3f ns  TNS %10.3f ns" $mode $stage $check $corner $worst $total]
close $file

report_checks -path_delay $path_delay -scenes $corner -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} > $report_dir/paths_${stage}_${mode}_$check.txt
