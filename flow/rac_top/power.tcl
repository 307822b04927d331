# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# M6 and M7 run over everything, the banks included. The bumps land on the M7
# straps, and M5 straps join the rails where the top has cells of its own.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers [list M2 $strap_layer]
add_pdn_connect -grid top -layers [list $strap_layer M6]
# The default vias between M6 and M7 stand too close for the V6 spacing rule.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $m7_cut_pitch

# BANK GRID
# The banks' M5 straps are their supply pins, and the top's M6 straps land on them.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells $bank_master -orient {R0 MY} -grid_over_pg_pins
add_pdn_connect -grid bank -layers [list $strap_layer M6]

# SRAM GRID
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -orient {R0 MY} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers [list M4 $strap_layer]

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
