source flow/setup.tcl
source flow/settings.tcl

read_stage $build_dir/2_floorplan.odb

# global connections (the pads' rules come with the pad ring)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} \
  -widths $settings(ring_width) -spacings $settings(ring_spacing) \
  -core_offsets $settings(ring_core_offset) -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $settings(rail_width) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $settings(topmetal1_width) \
  -pitch $settings(topmetal1_pitch) -offset $settings(topmetal1_offset) -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $settings(topmetal2_width) \
  -pitch $settings(topmetal2_pitch) -offset $settings(topmetal2_offset) -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 across their upright Metal4 supply pins
define_pdn_grid -name sram -macro -cells $settings(sram_master) -voltage_domains CORE \
  -halo [list $settings(sram_halo) $settings(sram_halo_pins) $settings(sram_halo) $settings(sram_halo_pins)]
add_pdn_stripe -grid sram -layer Metal5 -width $settings(metal5_width) \
  -pitch $settings(metal5_pitch) -offset $settings(metal5_offset)
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db $build_dir/3_pdn.odb.tmp
file rename -force $build_dir/3_pdn.odb.tmp $build_dir/3_pdn.odb
