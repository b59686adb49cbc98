set design troon_roc
set build_dir build/$design
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set report_dir $build_dir/reports

set threads 8
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set io_lef $platform_dir/lef/sg13g2_io.lef
set bondpad_lef $platform_dir/lef/bondpad_70x70.lef
set sram_lef $platform_dir/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# The SRAM views give A_DOUT a max_capacitance of 6.4e-14 in pF units, which
# stops the resizer (RSZ-0169). A copy under build/ states the 64 fF meant.
proc sram_view {corner} {
  global platform_dir build_dir
  set source $platform_dir/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$corner.lib
  set copy $build_dir/views/[file tail $source]
  if {![file exists $copy] || [file mtime $copy] < [file mtime $source]} {
    file mkdir [file dirname $copy]
    set file [open $source]
    set text [read $file]
    close $file
    if {[regsub -all {max_capacitance(\s*):(\s*)"6.4e-14"} $text {max_capacitance\1:\2"0.064"} text] == 0} {
      error "no A_DOUT capacitance limit to correct in $source"
    }
    set file [open $copy.tmp w]
    puts -nonewline $file $text
    close $file
    file rename -force $copy.tmp $copy
  }
  return $copy
}

# corners, or one of them for a session that judges a forwarded clock
set corners {slow fast}
if {[info exists ::env(CORNER)]} {
  set corners [list $::env(CORNER)]
}

set libs(slow) [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  [sram_view slow_1p08V_125C]]

# the SRAM has no -40 C view, so its -55 C view stands in at the fast corner
set libs(fast) [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  [sram_view fast_1p32V_m55C]]

set corner_names(slow) slow_1p08V_125C
set corner_names(fast) fast_1p32V_m40C

set sdc_file constraints/func.sdc

proc read_views {} {
  global corners libs rc_scenes
  define_corners {*}$corners
  set rc_scenes [concat {*}[lmap corner $corners {list $corner $corner}]]
  foreach corner $corners {
    foreach lib $libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_stage {odb} {
  global threads
  set_thread_count $threads
  read_views
  read_db $odb
}

# After the tree, repair sees func at both corners and shift at the fast
# one, where the capture cycle and the inputs need hold buffers of their own.
# func is set up last, so that later commands apply to it.
proc read_stage_modes {odb} {
  global threads libs sdc_file
  set_thread_count $threads
  foreach corner {slow fast} {
    foreach lib $libs($corner) {
      read_liberty $lib
    }
  }
  read_db $odb
  set ::clock_tree_built 1
  read_sdc -mode shift constraints/shift.sdc
  read_sdc -mode func $sdc_file
  define_scene shift_fast -mode shift -liberty $libs(fast)
  define_scene func_slow -mode func -liberty $libs(slow)
  define_scene func_fast -mode func -liberty $libs(fast)
  set ::rc_scenes {shift_fast fast func_slow slow func_fast fast}
}

# Wire and via RC fitted to the sign-off's extraction of a routed layout
# (scripts/calibrate_rc.py), for each scene at its RC corner. The platform's
# values had 2 ohm cuts against the sign-off's 20, 5.7 times the resistance
# of the routed wires, and no corner scaling of the capacitance.
proc set_parasitics {} {
  global rc_scenes
  source flow/settings/rc.tcl
  foreach {scene corner} $rc_scenes {
    calibrated_rc_$corner $scene
  }
}

# Before the tree core_clk is ideal, and OpenSTA then gives the forwarded
# up_clk none of the divider's clock-to-output and pad delay. Until the tree is
# built, the first corner's arrival at the pad's output is set as the clock's
# source latency. set_clock_latency knows no corner, so with both corners
# loaded hold at the fast corner sees a latency that is too large, which is
# pessimistic there.
proc model_forwarded_clock {} {
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    return
  }
  set clock [get_clocks -quiet up_clk]
  if {$clock eq ""} {
    return
  }
  global corners
  sta::worst_slack_cmd max
  set scene [lindex $corners 0]
  set vertex [lindex [[get_pins u_pad_up_clk/pad] vertices] 0]
  set arrivals {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lrange [$path tag] 1 3] eq [list $scene ^max core_clk]} {
      lappend arrivals [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  set latency [tcl::mathfunc::min {*}$arrivals]
  set_clock_latency -source $latency $clock
  utl::info FLW 40 "up_clk source latency before the tree: [format %.3f $latency] ns"
}

# the repairs' slew limit, tighter than Liberty's (flow/settings/place.tcl)
proc flow_design_rules {} {
  global settings
  set_max_transition $settings(max_transition) [current_design]
}
