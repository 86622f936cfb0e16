# Slice power grid
source $::env(FLOW_DIR)/common.tcl
load_stage $out/5_pins.odb

# Join cell and SRAM supply pins to the two nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and the TopMetal1 straps that are the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 18.9 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross the SRAM supply pins, which run upright on Metal4, with Metal5 straps.
# Keep these straps to the SRAM grids, because core-wide Metal5 straps over the rails stop pdngen (PDN-0179).
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -grid_over_boundary -halo 10
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -spacing 16.7 -pitch 37.8 -offset 2.68
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Stop on a floating supply
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/6_pdn.odb
