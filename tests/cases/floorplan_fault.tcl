# A placed database with two faults that check_floorplan.tcl must report:
# bank 2 loses its mirror, so its pins face away from the pair channel, and
# the adc_clk pad trades places with the west VDD pad.
source flow/setup.tcl

read_stage $::env(ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[string match {*gen_bank\\\[2\\\]*u_macro} [$inst getName]]} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
  }
}

set clock_pad [$block findInst u_pad_adc_clk]
set supply_pad [$block findInst u_pad_vdd_west]
set clock_location [$clock_pad getLocation]
set supply_location [$supply_pad getLocation]
foreach inst [list $clock_pad $supply_pad] {
  $inst setPlacementStatus PLACED
}
$clock_pad setLocation {*}$supply_location
$supply_pad setLocation {*}$clock_location
foreach inst [list $clock_pad $supply_pad] {
  $inst setPlacementStatus FIRM
}

write_db $::env(OUTPUT)
