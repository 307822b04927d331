# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID
# The M5 straps are the block's supply pins, which the top's M6 straps cross.
define_pdn_grid -name bank -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid bank -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid bank -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid bank -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid bank -layers {M1 M2}
add_pdn_connect -grid bank -layers [list M2 $strap_layer]

# SRAM GRID
# The straps run on over the macros and drop onto their M4 stripes.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -orient {R0 MY} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers [list M4 $strap_layer]

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
