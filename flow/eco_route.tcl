# Every held net is fixed metal in this layout, so only the changed nets are routed.
source flow/eco_lef.tcl
read_def $::env(RESULTS_DIR)/3_eco_hold.def

set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -verbose

set violations $::env(REPORTS_DIR)/eco_route_drc.rpt
file delete $violations
detailed_route -output_drc $violations -droute_end_iter 64 -verbose 1
write_def $::env(RESULTS_DIR)/3_eco_routed.def
