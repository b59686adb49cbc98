# The core domain's reset bypass mux gets its inputs swapped, so in test mode
# core_rst_n follows the synchronizer's second stage. Shifting a 0 into that
# flop then clears the core domain's flops, and the chains lose their data.
read_db $::env(ODB)
set block [ord::get_db_block]

set bypass [$block findInst u_core.u_reset_ctrl.u_core_reset.u_bypass.u_cell]
if {$bypass eq "NULL"} {
  utl::error FLW 40 "no core reset bypass in $::env(ODB)"
}
set functional [$bypass findITerm A0]
set test [$bypass findITerm A1]
set synchronized [$functional getNet]
set direct [$test getNet]
$functional disconnect
$test disconnect
$functional connect $direct
$test connect $synchronized

write_verilog $::env(NETLIST)
