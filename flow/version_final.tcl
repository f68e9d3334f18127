source flow/setup.tcl
source flow/eco_lef.tcl
read_def $::env(RESULTS_DIR)/4_version_spliced.def
set ::clock_tree_built 1
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_touch [get_cells spare_*]
check_placement

set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/version_antenna.rpt]
if {$antenna_violations > 0} { error "version routing left $antenna_violations antenna violations" }

write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog $::env(RESULTS_DIR)/final.v

# timing on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/final.spef
read_spef $::env(RESULTS_DIR)/final.spef
report_corners final
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/version_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/version_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/version_electrical.rpt
report_design_area
