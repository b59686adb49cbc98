source /opt/signoff/sdc.tcl

# scan clock, 25 MHz; in test mode the ADC and downlink logic runs on it too
create_clock -name core_clk -period 40.0 [get_ports core_clk]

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

# Test mode selects core_clk for every domain. scan_en stays free, so that
# the capture cycle is timed with the shift, including hold between the
# logic of the former ADC, downlink and core domains.
set_case_analysis 1 [get_ports test_mode]

# The tester holds rst_n high while patterns shift and capture, and pulses
# it only between patterns, so its removal and recovery are not timed here.
set_case_analysis 1 [get_ports rst_n]

# board
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# every port against the scan clock at its pin
set inputs [get_ports {adc_clk dl_clk scan_en adc_data[*] adc_frame[*] dl_data[*] scan_in[*]}]
set_input_delay -clock core_clk -max 20.0 $inputs
set_input_delay -clock core_clk -min 0.0 $inputs

set outputs [all_outputs]
set_output_delay -clock core_clk -max 20.0 $outputs
set_output_delay -clock core_clk -min 0.0 $outputs
