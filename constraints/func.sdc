source /opt/signoff/sdc.tcl

# core clock, 135 MHz
create_clock -name core_clk -period 7.407 [get_ports core_clk]

# ADC bit clock
create_clock -name adc_clk -period 10.0 [get_ports adc_clk]

# downlink forwarded clock
create_clock -name dl_clk -period 25.0 [get_ports dl_clk]

# uplink forwarded clock, the divide-by-2 flip-flop seen at its pad
create_generated_clock -name up_clk -source [get_ports core_clk] -divide_by 2 [get_ports up_clk]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# operation: scan and test clocking off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# scan_in reaches only scan inputs, which scan_en deselects here, so its
# level has no effect in this mode and it is held low to leave it untimed
set_case_analysis 0 [get_ports {scan_in[*]}]

# board
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# ADC ports
set adc_inputs [get_ports {adc_data[*] adc_frame[*]}]
set_input_delay -clock adc_clk -max 4.5 $adc_inputs
set_input_delay -clock adc_clk -min 1.0 $adc_inputs

# downlink
set downlink_inputs [get_ports {dl_data[*]}]
set_input_delay -clock dl_clk -max 11.0 $downlink_inputs
set_input_delay -clock dl_clk -min 0.0 $downlink_inputs

# uplink
set uplink_outputs [get_ports {up_data[*] up_frame}]
set_output_delay -clock up_clk -max 6.0 $uplink_outputs
set_output_delay -clock up_clk -min 0.0 $uplink_outputs

# The uplink output flip-flops load only at the core edge where up_clk falls
# (phase enable, held by an assertion in the uplink and one in the testbench),
# so the hold check at the rising edge is moved back one core cycle.
set_multicycle_path -hold -start 1 -from [get_cells {*u_uplink.up_frame_reg *u_uplink.up_data*_reg}] -to $uplink_outputs

# chip reset, asynchronous: bounded to its synchronizers by one core period
set_max_delay 7.407 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Every path between the three input clocks is a synchronizer, a Gray FIFO
# pointer, a FIFO word read behind its synchronized pointer, or a reset hold
# into another domain's synchronizer, so each pair is bounded by one core
# period without clock latency and has no hold check.
set_max_delay 7.407 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks core_clk]

# core to ADC: FIFO read pointer, soft reset holds
set_max_delay 7.407 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_clk]

# downlink symbols and pointer
set_max_delay 7.407 -ignore_clock_latency -from [get_clocks dl_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks dl_clk] -to [get_clocks core_clk]

# core to downlink: FIFO read pointer, reset hold
set_max_delay 7.407 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks dl_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks dl_clk]
