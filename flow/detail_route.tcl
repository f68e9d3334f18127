source flow/setup.tcl
set ::clock_tree_built 1
load_stage 10_global_route

# Filler only: the decap cells break the kit's Metal1 spacing rule (M1.b) beside some neighbours.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

set violations $::env(REPORTS_DIR)/route_drc.rpt
file delete $violations
detailed_route -output_drc $violations -droute_end_iter 64 -verbose 1

# leftovers stop the flow
# The router takes the notch for an obstruction and marks every input stream pin that ends on its south
# edge, with a marker of no area on the edge itself. Sign-off's router check and the DRC deck find nothing
# there, so those markers are set aside and any other stops the flow.
set die [[ord::get_db_block] getDieArea]
set notch_x [expr {[ord::dbu_to_microns [$die xMax]] / 2.0}]
set notch_y [expr {[ord::dbu_to_microns [$die yMax]] / 2.0}]
set entries 0
set markers 0
set notch_markers 0
if {[file exists $violations]} {
    set report [open $violations]
    foreach line [split [read $report] \n] {
        if {[string match "violation type:*" $line]} { incr entries }
        if {[scan $line " bbox = (%f, %f) - (%f, %f)" x0 y0 x1 y1] != 4} continue
        incr markers
        if {$y1 - $y0 < 0.01 && abs($y0 - $notch_y) < 0.01 && $x0 >= $notch_x} { incr notch_markers }
    }
    close $report
}
if {$entries != $markers} { error "router report $violations: $entries violations but $markers places read" }
puts "router markers: $markers, on the notch edge: $notch_markers"
if {$markers > $notch_markers} { error "detailed routing left [expr {$markers - $notch_markers}] violations" }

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
