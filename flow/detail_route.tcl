source flow/setup.tcl
set ::clock_tree_built 1
load_stage 10_global_route

# decoupling ahead of the filler, where the grid drops most
# The capacitances are those of the kit's SPICE models at the typical corner (scripts/decap.sp).
analyze_power_grid -net VDD -source_type STRAPS
insert_decap -target_cap 600 -cells {sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179} -net VDD
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

set violations $::env(REPORTS_DIR)/route_drc.rpt
file delete $violations
detailed_route -output_drc $violations -droute_end_iter 64 -verbose 1

# leftovers stop the flow
set markers 0
if {[file exists $violations]} {
    set report [open $violations]
    foreach line [split [read $report] \n] {
        if {[string match "violation type:*" $line]} { incr markers }
    }
    close $report
}
if {$markers > 0} { error "detailed routing left $markers violations, see $violations" }

set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/route_antenna.rpt]
if {$antenna_violations > 0} { error "detailed routing left $antenna_violations antenna violations" }

save_stage 11_detail_route
write_verilog $::env(RESULTS_DIR)/11_detail_route.v

# timing on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/11_detail_route.spef
read_spef $::env(RESULTS_DIR)/11_detail_route.spef
report_corners 11_detail_route
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/route_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/route_electrical.rpt
report_design_area
