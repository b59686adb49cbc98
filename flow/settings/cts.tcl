# Liberty limits every output to a fanout of 8, clock nets included.
set settings(cts_root_buffer) sg13g2_buf_16
set settings(cts_buffers) {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set settings(cts_cluster_size) 8
set settings(cts_cluster_diameter) 60
set settings(cts_buffer_distance) 250

set settings(setup_margin_cts) 0.05
set settings(hold_margin) 0.05
set settings(hold_buffer_percent) 20
