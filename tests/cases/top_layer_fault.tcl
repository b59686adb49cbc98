# a signal net given a TopMetal1 strip, for the top-layer check to find
read_db $::env(ODB)
set block [ord::get_db_block]
set net [$block findNet u_core.adc_hold]
if {$net eq "NULL"} {
  error "no net u_core.adc_hold"
}
set layer [[ord::get_db_tech] findLayer TopMetal1]
set swire [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $swire $layer 1000000 1000000 1010000 1002000 STRIPE
write_db $::env(OUTPUT)
