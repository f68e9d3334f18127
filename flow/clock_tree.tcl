source flow/setup.tcl
load_stage 8_detail_place
estimate_parasitics -placement

# IHP's Liberty allows a fanout of 8 on every net, clock nets included, so no leaf drives more than 8 sinks.
# The skew limit keeps the registers at the ports near the mean arrival that their budgets count from.
set tree_options [list -sink_clustering_size 8]
set skew_limit 0.25

# the router's own options for the tree
source $::env(CLOCK_TREE_HOOK)
clock_tree_synthesis {*}$tree_options
report_cts -out_file $::env(REPORTS_DIR)/clock_tree.rpt

# Port budgets count from the registers' mean clock arrival once the tree stands, so the constraints are
# read again. scan_en has a delay on each clock, and the first of them would replace the other while the
# file is read, so both go first.
foreach clock {clk cfg_clk} {
    unset_input_delay -clock $clock [get_ports scan_en]
}
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# repair at both corners
# Hold into the SRAMs binds at the slow corner, where their input hold is 0.92 to 1.04 ns, and gets
# 0.1 ns in hand against the routing to come.
repair_design
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

estimate_parasitics -placement
report_corners 9_clock_tree
report_clock_skew
report_clock_skew -hold
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/clock_tree_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/clock_tree_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/clock_tree_electrical.rpt
report_design_area

save_stage 9_clock_tree
