# Liberty limits every output to a fanout of 8, clock nets included.
set settings(cts_root_buffer) sg13g2_buf_16

# Left to choose, the tree builder took sg13g2_buf_16 for every tree buffer
# and dummy load, and those 1,096 buffers drew 32.2 mW of the virus's 39.1 mW
# of clock power in release 1.2, most of it internal. A leaf drives at most 8
# sinks within 60 um, which sg13g2_buf_4 does within the slew limit, as the
# buffers behind the clock gates show. The levels above the leaves are
# sg13g2_buf_16 up to 400 um apart. On release 1.3's placement sg13g2_buf_16
# put core_clk's gated mean at 2.37 ns at the balance step every 250 um and
# 2.14 ns every 600 um, against 2.79 ns with sg13g2_buf_8 every 250 um, for
# 3.1 and 0.3 mW more clock power at the tree stage. At 600 um one level net
# drove up to eight buffers over 1.0 to 1.8 mm, and neighbouring free and
# gated registers then arrived up to 0.6 ns apart at the global route.
set settings(cts_buffers) {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set settings(cts_tree_buffer) sg13g2_buf_16
set settings(cts_sink_buffer) sg13g2_buf_4
set settings(cts_cluster_size) 8
set settings(cts_cluster_diameter) 60
set settings(cts_buffer_distance) 400

# Dummy loads: the tree builder evens the load of a level's branches with
# cells that drive nothing. The thirteenth layout carried 692 of them (147
# sg13g2_inv_1, 157 inv_2, 130 inv_4, 32 inv_8, 36 sg13g2_buf_4, 131 buf_8
# and 59 buf_16), clock load that switches every cycle and drives nothing.
# Without them the seventeenth layout's tree drew 27.10 mW of the virus's
# clock power at the global route against the sixteenth's 31.23 mW with them,
# on the same placement (run record
# runs/sixteenth-route.rst). 1 lets the builder add them, 0 gives it
# -dont_use_dummy_load.
set settings(cts_dummy_loads) 0

set settings(setup_margin_cts) 0.05
set settings(hold_margin) 0.05
set settings(hold_buffer_percent) 20

# The tree builder clustered the clock gates of core_clk, its macro sinks, in
# fours up to 1,569 um across, and the routed tree then took 0.73 and 0.97 ns
# in its first two stages. Gates are clustered like registers.
set settings(cts_macro_cluster_size) 8
set settings(cts_macro_cluster_diameter) 60

# latency balance of the free branches (flow/cts_balance.tcl)
set settings(balance_buffer) sg13g2_buf_4
set settings(balance_max_buffers) 40
set settings(balance_tolerance) 0.03

# SRAM clock pins arrive at most this much before the gated registers' mean
# at the balance step (flow/cts_balance.tcl). On the thirteenth layout the
# step's estimate put banks 2 to 5 0.48 to 0.65 ns before it, and routed,
# banks 2 and 3 came out earliest, 0.69 and 0.70 ns before the mean.
set settings(sram_clock_lead) 0.35

# distance of a tree's root from the SRAM column's edge (flow/cts.tcl)
set settings(root_offset) 20.0

# buffer beside the core_clk pad, which drove 583 fF with a 1.56 ns slew,
# and behind each clock mux
set settings(pad_clock_buffer) sg13g2_buf_16
set settings(pad_test_buffer) sg13g2_buf_16
set settings(clock_mux_pads) {
  u_core.u_reset_ctrl.u_adc_clock_mux.u_cell u_pad_adc_clk
  u_core.u_reset_ctrl.u_dl_clock_mux.u_cell u_pad_dl_clk
}

# The tree builder builds these nets only. The clock gates' outputs are left
# out, because each gate is copied to drive one leaf cluster
# (flow/clock_gates.tcl).
set settings(cts_root_nets) {core_clk_pad u_core.adc_clk_int u_core.dl_clk_int}

# buffer behind each clock gate, beside its leaf cluster (flow/clock_gates.tcl),
# and the larger one that takes its place at the balance step where the
# placement estimate's slew at the slow corner exceeds gate_leaf_slew ns at
# any of its sinks (flow/cts_balance.tcl). On the thirteenth layout that
# estimate ranked bank 7's lost counter, the one net over 135 ps at the
# typical corner after routing (142 ps), second of 1,417 at 0.218 ns; 0.185 ns
# takes in the routed nets down to about 120 ps.
set settings(gate_leaf_buffer) sg13g2_buf_4
set settings(gate_wide_leaf_buffer) sg13g2_buf_8
set settings(gate_leaf_slew) 0.185

# largest span in x or y of a clock-gate copy's cluster (flow/clock_gates.tcl)
set settings(gate_cluster_diameter) 200
