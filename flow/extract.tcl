source flow/setup.tcl
source flow/settings.tcl

# Extraction of a routed database as the sign-off does it (its rules and cut
# resistances), in a session of its own. extract_parasitics changes the
# wires that it reads, and a detailed route in the same session then started
# from 545,269 violations, so the repair session reads the SPEF only.
read_db $::env(ODB)
set tech [ord::get_db_tech]
foreach {layer ohms} $settings(cut_resistance) {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $settings(rcx_rules)
write_spef $::env(SPEF).tmp
file rename -force $::env(SPEF).tmp $::env(SPEF)
