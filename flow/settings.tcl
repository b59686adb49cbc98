# synthesis

# the core clock period, for ABC's delay target
set settings(abc_period_ps) 7407

set settings(dont_use) {
  sg13g2_IOPad*
  sg13g2_sighold
  sg13g2_dfrbp_2
  sg13g2_lgcp_1
  sg13g2_slgcp_1
}

set settings(tie_high) {sg13g2_tiehi L_HI}
set settings(tie_low) {sg13g2_tielo L_LO}
set settings(min_buffer) {sg13g2_buf_1 A X}

# floorplan outline

# At LANES = 2 the standard cells cover 1.020 mm2 once placed and repaired,
# with the scan enable's buffer tree. The clock trees and the hold buffers of
# func and shift added 17% on the first pass, which makes 1.194 mm2, and the
# eight SRAMs cover 8 x 784.48 x 118.78 um, 0.745 mm2. At 53% that needs
# 3.659 mm2 of core, a side of 1,913 um. The side is taken as 63 x 30.24 um,
# 30.24 um being the least common multiple of the site width (0.48) and the
# row height (3.78), which gives 53.4% after the tree.
set settings(core_side) 1905.12
set settings(cell_growth) 0.17
set settings(utilization_target) 53.0
set settings(utilization_tolerance) 3.0

set settings(sealring_offset) 70.0
set settings(bondpad_size) 70.0
set settings(pad_length) 180.0

# The core ring takes 2 + 8 + 2 + 8 um beside the core and stays at least
# 3 um clear of the pads. With the core origin on the 30.24 um grid the die
# is 2,611 um on a side.
set settings(ring_width) 8.0
set settings(ring_spacing) 2.0
set settings(ring_core_offset) 2.0
set settings(ring_clearance) 3.0

# pad ring

# supply tokens name the pad master, and the edge name selects the instance
set settings(supply_masters) {
  vdd   sg13g2_IOPadVdd
  vss   sg13g2_IOPadVss
  iovdd sg13g2_IOPadIOVdd
  iovss sg13g2_IOPadIOVss
}

# south to north
set settings(pads_west) {
  iovdd iovss vdd vss
  adc_data[3] adc_data[2] adc_data[1] adc_data[0] adc_frame[0]
  adc_clk
  adc_data[7] adc_data[6] adc_data[5] adc_data[4] adc_frame[1]
}

# west to east
set settings(pads_north) {
  adc_data[11] adc_data[10] adc_data[9] adc_data[8] adc_frame[2]
  adc_data[15] adc_data[14] adc_data[13] adc_data[12] adc_frame[3]
  vdd vss core_clk vdd vss iovdd iovss
}

# north to south
set settings(pads_east) {
  dl_clk dl_data[1] dl_data[0]
  vdd vss iovdd iovss
  up_clk up_frame
  up_data[7] up_data[6] up_data[5] up_data[4] up_data[3] up_data[2] up_data[1] up_data[0]
}

# west to east
set settings(pads_south) {
  vdd vss iovdd iovss
  rst_n test_mode scan_en
  scan_in[3] scan_in[2] scan_in[1] scan_in[0]
  scan_out[3] scan_out[2] scan_out[1] scan_out[0]
}

set settings(io_fillers) {
  sg13g2_Filler10000
  sg13g2_Filler4000
  sg13g2_Filler2000
  sg13g2_Filler1000
  sg13g2_Filler400
  sg13g2_Filler200
}

# macros

set settings(sram_master) RM_IHPSG13_1P_256x64_c2_bm_bist

# Pins face a 90 um channel inside each pair, and 40 um between pairs carries
# the grid and the wires that cross the column. The column sits 60 um above
# the core's south edge, leaving the north strip for lanes 2 and 3.
set settings(pair_channel) 90.0
set settings(pair_gap) 40.0
set settings(column_bottom) 60.0

set settings(sram_halo_pins) 4.0
set settings(sram_halo) 8.0

# at most this share of each pair channel takes cells during global placement
set settings(channel_density) 0.55

# the band above and below the column that takes no cells
set settings(column_band) 60.0

set settings(keepout_side) 300.0

# tracks on the cells' grid
set settings(track_x_pitch) 0.48
set settings(track_y_pitch) 0.42

set settings(signal_layers) Metal2-Metal5

# power grid

# At 50 mW the core draws 42 mA from five pads, and the limit of 1.6% at
# 1.2 V is 19.2 mV a rail. Straps of 5 um at 75.6 um (20 rows) give a mesh of
# 0.22 ohm/sq on TopMetal2 and 0.32 on TopMetal1, about 1 mV at the centre.
# The ring of 8 um carries up to 10 mA over 600 um to the south-east corner,
# about 5 mV, which leaves half of the limit for the pads' connection and the
# vias.
set settings(rail_width) 0.44
set settings(topmetal1_width) 5.0
set settings(topmetal1_pitch) 75.6
set settings(topmetal1_offset) 37.8
set settings(topmetal2_width) 5.0
set settings(topmetal2_pitch) 75.6
set settings(topmetal2_offset) 18.9

# Metal5 runs only over the SRAMs, where it crosses their upright Metal4
# supply pins. A 20 um pitch puts at least one strap of each net over the
# 38.8 um VDD! region and over the VDDARRAY! region in either orientation.
# The macro grid counts from the SRAM's lower edge, and an offset of 6.28 um
# ends the last strap 1.5 um below the upper edge of the 118.78 um SRAM.
set settings(metal5_width) 2.0
set settings(metal5_pitch) 20.0
set settings(metal5_offset) 6.28

# placement

set settings(place_density) 0.60
set settings(setup_margin_place) 0.1
set settings(derate_early) 0.95
set settings(derate_late) 1.05
set settings(scan_chains) 4
set settings(mouth_buffer) sg13g2_buf_4
set settings(scan_flop_masters) {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1}

# clock tree

# Liberty limits every output to a fanout of 8, clock nets included.
set settings(cts_root_buffer) sg13g2_buf_16
set settings(cts_buffers) {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set settings(cts_cluster_size) 8
set settings(cts_cluster_diameter) 60
set settings(cts_buffer_distance) 250

set settings(setup_margin_cts) 0.05
set settings(hold_margin) 0.05
set settings(hold_buffer_percent) 20

# routing

# Metal2 carries the pin access and keeps a large derating. Every north-south
# wire within the column's width runs in the strips beside it, so Metal4 is
# derated by only 5%.
set settings(routing_adjustment) {Metal2 0.5 Metal3 0.5 Metal4 0.05 Metal5 0.15}
set settings(congestion_iterations) 10
set settings(antenna_cell) sg13g2_antennanp
set settings(route_iterations) 20

# finish
set settings(fill_cells) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
