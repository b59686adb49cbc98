yosys -import
source flow/setup.tcl
source flow/settings.tcl

set rtl_files $::env(RTL_FILES)
set netlist $build_dir/1_synth.v

# cell, pad and SRAM views as black boxes
foreach lib $libs(slow) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

read_slang -D SYNTHESIS --top $design --compat=vcs --ignore-assertions {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# generic synthesis, flat
synth -flatten -top $design -run :fine
synth -top $design -run fine:check
opt -purge

# flops are named after the wires they drive
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

set dont_use_args {}
foreach cell $settings(dont_use) {
  lappend dont_use_args -dont_use $cell
}

set stdcell_lib [lindex $libs(slow) 0]
dfflibmap -liberty $stdcell_lib {*}$dont_use_args
opt

# map for delay at the core period
set constraint_file $build_dir/abc.constr
set file [open $constraint_file w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 6.0"
close $file

setundef -zero
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $stdcell_lib {*}$dont_use_args \
  -constr $constraint_file -D $settings(abc_period_ps)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$settings(tie_high) -locell {*}$settings(tie_low)
insbuf -buf {*}$settings(min_buffer)

# reports
set lib_args {}
foreach lib $libs(slow) {
  lappend lib_args -liberty $lib
}
tee -o $report_dir/synth_check.txt check -assert -mapped
tee -o $report_dir/synth_stat.txt stat {*}$lib_args
tee -q -o $build_dir/synth_stat.json stat -json {*}$lib_args

write_verilog -noattr -noexpr -nohex -nodec $netlist.tmp
file rename -force $netlist.tmp $netlist

# cell counts with and without buffers and ties
package require json
set file [open $build_dir/synth_stat.json]
set stat [json::json2dict [read $file]]
close $file
set cell_types [dict get $stat modules \\$design num_cells_by_type]

array set count {all 0 pads 0 macros 0 buffers 0 ties 0 flops 0}
dict for {type number} $cell_types {
  if {[string match sg13g2_IOPad* $type]} {
    incr count(pads) $number
    continue
  }
  if {$type eq $settings(sram_master)} {
    incr count(macros) $number
    continue
  }
  incr count(all) $number
  if {[string match sg13g2_buf_* $type]} {
    incr count(buffers) $number
  }
  if {[string match sg13g2_tie* $type]} {
    incr count(ties) $number
  }
  if {[string match sg13g2_*df* $type]} {
    incr count(flops) $number
  }
}

set file [open $report_dir/synth_cells.txt w]
puts $file [format "%-36s %8d" "standard cells" $count(all)]
puts $file [format "%-36s %8d" "buffers" $count(buffers)]
puts $file [format "%-36s %8d" "ties" $count(ties)]
puts $file [format "%-36s %8d" "standard cells without buffers, ties" \
  [expr {$count(all) - $count(buffers) - $count(ties)}]]
puts $file [format "%-36s %8d" "flip-flops" $count(flops)]
puts $file [format "%-36s %8d" "pads" $count(pads)]
puts $file [format "%-36s %8d" "SRAMs" $count(macros)]
close $file
