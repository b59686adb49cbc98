set settings(setup_margin_place) 0.1
set settings(derate_early) 0.95
set settings(derate_late) 1.05
set settings(scan_chains) 4
set settings(mouth_buffer) sg13g2_buf_4
set settings(scan_flop_masters) {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1}

# gap between an SRAM read register and its SRAM's halo
set settings(read_register_offset) 2.0

# Liberty allows 2.5 ns of slew, and the global route's repair left gates
# driving 110 to 160 fF with 1.4 to 2.0 ns of slew (1.6 ns of delay into
# bank_word[56]_reg). Every repair holds nets to this limit of its own.
set settings(max_transition) 1.0

# The repairs of the fourth layout put sg13g2_buf_1 fanout buffers on nets of
# 55 to 97 fF, 0.5 to 0.6 ns each on the worst baseline path, and repair_timing
# did not size them up again. Repairs start at size 2.
set settings(repair_dont_use) [concat $settings(dont_use) sg13g2_buf_1]

# Global placement fills a bin to place_density times the max density of a
# partial blockage over it. At 0.6 the lanes ended at 63% and short of decap,
# and a limit over the lanes alone then packed the rest of the core to 60%.
# Each region ends about 10 points above its placed density once the tree
# and repairs are in.
set settings(place_density) 0.50
set settings(lane_tile) 100.0
set settings(lane_density) 0.62
set settings(lane_passes) 1
set settings(lane_ring) 1

# registers copied for their far loads (flow/place.tcl), the distance from
# which a group of loads gets a copy and the span of a group
set settings(copy_registers) {
  u_core.u_lane_array.gen_lane\[*\].u_lane.select_port_reg
  u_core.bist_expected\[*\]_reg
  u_core.u_bist.element\[*\]_reg
}
set settings(copy_distance) 100.0
set settings(copy_span) 300.0

# BIST pair registers, whose feeding registers are held beside the column's
# middle for the lane density pass, and their distance from the column's edge
# in um (flow/place.tcl)
set settings(bist_pair_registers) {
  u_core.bist_address\[*\]_reg
  u_core.bist_write_data\[*\]_reg
}
set settings(bist_anchor_offset) 60.0

set settings(lane_timing_overflows) {64}

# release logic of the lane array, held together for the lane density pass
# (flow/place.tcl), in a block of this many registers a row
set settings(release_registers) {
  u_core.u_lane_array.view_*_reg
  u_core.u_lane_array.pair_*_reg
  u_core.u_lane_array.release_*_reg
}
set settings(release_columns) 8
