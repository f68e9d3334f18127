source flow/setup.tcl
load_stage 4_pins

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# memories facing north or south, whose Metal4 pins run north to south
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -orient {R0 MX R180 MY} -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 4.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# The turned working banks have their Metal4 pins along Metal5, so the core's TopMetal1 straps,
# which cross them, reach them through stacked vias.
define_pdn_grid -name turned_sram -macro -cells {RM_IHPSG13_.*} -orient {R90 R270 MXR90 MYR90} -halo 2.0 -grid_over_boundary
add_pdn_connect -grid turned_sram -layers {Metal4 TopMetal1}

pdngen

# every supply pin on the grid
foreach net {VDD VSS} {
    file delete $::env(REPORTS_DIR)/grid_$net.rpt
    check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/grid_$net.rpt
    if {[file exists $::env(REPORTS_DIR)/grid_$net.rpt]} { error "power grid: $net leaves pins unconnected" }
}

save_stage 5_power_grid
