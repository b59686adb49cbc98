# Metal2 carries the pin access and keeps a large derating. Every north-south
# wire within the column's width runs in the strips beside it, so Metal4 is
# derated by only 5%. The nineteenth layout's global route ended with 4
# gcells of overflow, one or two over capacity on Metal3 and Metal5 in
# horizontal gcells at pair channel 2's mouths; 60 congestion iterations in
# place of 30 left 4 there too (and -0.245 ns), while 0.45 on Metal3 and 0.10
# on Metal5 left none, at +0.200 ns (run record runs/sixteenth-route.rst).
set settings(routing_adjustment) {Metal2 0.5 Metal3 0.45 Metal4 0.05 Metal5 0.10}
# Ten iterations left the tenth layout's global route with 8 gcells of
# overflow at pair channel 2's east mouth (one or two over a capacity of 20),
# and the last iterations of a run of 30 cleared them (extra iteration 15,
# wire length +0.1%).
set settings(congestion_iterations) 30
set settings(slew_margin_route) 30
set settings(cap_margin_route) 30
set settings(setup_margin_route) 0.2
set settings(antenna_cell) sg13g2_antennanp
set settings(route_iterations) 30


# repair on the routed design, with the sign-off's extraction rules and cut
# resistances
set settings(rcx_rules) $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set settings(cut_resistance) {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set settings(slew_margin_eco) 10
set settings(cap_margin_eco) 10
set settings(setup_margin_eco) 0.15
set settings(hold_margin_eco) 0.05

# rounds of diodes on the routed design, each followed by an incremental route
set settings(antenna_rounds) 6

# Detailed routing waits for a global route with no overflow and this setup
# slack on the calibrated estimate. The floor is the estimate of the ninth
# layout (release 1.3) on the refitted RC, the lowest from which a layout has
# closed after routing: -0.067 ns at the global route, +0.025 ns after
# detailed routing and +0.022 ns signed off (run record
# runs/estimate-refit.rst). The floor was +0.107 ns, release 1.1's signed-off
# slack, until the twenty-second layout, whose global route reads -0.014 ns.
set settings(route_gate_setup) -0.067
