# Troon-ROC, flat chip with its pad ring: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned size about 31,000 cells; the bar is twice that
cells = 62000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[limits]
# 2% of each rail at 1.25 times the power-virus power; static drop is linear in current
ir_drop_pct = 1.6

[timing]
# crossings and asynchronous inputs: one core period at most
max_delay_ns = 7.407

# clocks, by mode
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["up_clk"]
modes = ["func", "bist"]
period_ns = 14.814
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["adc_clk"]
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["dl_clk"]
modes = ["func", "bist"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.22]

# ports, by interface and mode
[[timing.port]]
name = ["adc_data*", "adc_frame*"]
modes = ["func", "bist"]
input_ns = [1.0, 4.5]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["dl_data*"]
modes = ["func", "bist"]
input_ns = [0.0, 11.0]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["up_data*", "up_frame"]
modes = ["func", "bist"]
output_ns = [0.0, 6.0]
load_ff = 5000

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_8"
load_ff = 5000

[[timing.port]]
name = "*"
modes = ["func", "bist"]
driver = "sg13g2_buf_8"
load_ff = 5000

# Signals stay on Metal1 to Metal5. The chip's ports are its bond pads on
# TopMetal2, which a signal layer limit here would count as routing, so that
# limit is held by the flow and the project's own check instead.
[routing]
top_supply_layer = "TopMetal2"

[decks]
density = true

# sustained workload: 4 ports x 8 channels x 5 MS/s, with no dead time
[[goal]]
figure = "bench_input_msps"
min = 160.0

[[goal]]
figure = "bench_dropped_samples"
max = 0

# square core at 53% utilization of the routed cells and SRAMs: a 1,935.36 um
# core inside the pad ring gives a die of 2,642 um
[[goal]]
figure = "die_area_um2"
max = 6990000
