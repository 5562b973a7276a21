# lsc_sw power grid

# Supplies: VDD_SW and VSS, SRAM array and periphery both on VDD_SW
set supply_nets {VDD_SW VSS}
add_global_connection -net VDD_SW -pin_pattern {^VDD$} -power
add_global_connection -net VDD_SW -pin_pattern {^VDD!$} -power
add_global_connection -net VDD_SW -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD_SW -ground VSS

# Core grid: Metal1 rails and TopMetal1 straps, which are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 60.0 -offset 15.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}


# SRAM grid: Metal5 straps across the macros' upright Metal4 supply pins
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.0 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
