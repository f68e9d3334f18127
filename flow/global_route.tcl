source flow/setup.tcl
set ::clock_tree_built 1
load_stage 9_clock_tree

# Metal2 carries the pin access of every row and Metal3 the turns out of the macro channels, so they keep
# the most in reserve. Metal1 holds the rails and TopMetal1 the supply straps.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# The router writes the congestion report only where overflow is left. A few gcell edges one track over
# the reserve are left to detailed routing, whose markers stop the flow; more, or deeper, stop it here.
set congestion $::env(REPORTS_DIR)/congestion.rpt
set overflow_edges_allowed 4
proc check_overflow {report allowed} {
    if {![file exists $report] || [file size $report] == 0} return
    set stream [open $report]
    set text [read $stream]
    close $stream
    set edges [regexp -all {congestion:\d+} $text]
    set deepest 0
    foreach {match depth} [regexp -all -inline {congestion:(\d+)} $text] { set deepest [expr {max($deepest, $depth)}] }
    if {$edges > $allowed || $deepest > 1} {
        error "global routing left overflow on $edges gcell edges, up to $deepest tracks, see $report"
    }
    puts "global routing: $edges gcell edges one track over the reserve, left to detailed routing"
}
file delete $congestion
global_route -congestion_report_file $congestion -allow_congestion -verbose
check_overflow $congestion $overflow_edges_allowed

# repair on the global routes
estimate_parasitics -global_routing
report_corners 10_global_route_before_repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05
# Extracted wires took about 0.1 ns of hold from the SRAM inputs that the global routes had promised,
# so the margin here is half as large again as at the clock tree.
repair_timing -hold -hold_margin 0.15

# Cells on paths with slack to spare go down in size, keeping 0.35 ns of setup slack against the global
# routes (sign-off's maximum RC read a path 0.16 ns slower than this estimate at 0.2), and hold is
# mended again after them.
repair_timing -recover_power 100 -setup_margin 0.35
repair_timing -hold -hold_margin 0.15
detailed_placement
check_placement
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion -allow_congestion
check_overflow $congestion $overflow_edges_allowed

# antennas
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/global_route_antenna.rpt

estimate_parasitics -global_routing
report_corners 10_global_route
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/global_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/global_route_electrical.rpt
report_design_area

save_stage 10_global_route
