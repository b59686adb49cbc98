set settings(place_density) 0.60
set settings(setup_margin_place) 0.1
set settings(derate_early) 0.95
set settings(derate_late) 1.05
set settings(scan_chains) 4
set settings(mouth_buffer) sg13g2_buf_4
set settings(scan_flop_masters) {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1}

# gap between an SRAM read register and its SRAM's halo
set settings(read_register_offset) 2.0
