# Every held net is fixed metal in this layout. The changed nets and branches are routed on Metal2 and
# Metal3 only, so that Metal4 and above keep the masks of release 1.1.
source flow/eco_lef.tcl
read_def $::env(RESULTS_DIR)/2_version_hold.def

set_routing_layers -signal Metal2-Metal3
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.5
global_route -verbose

# antenna cures would add cells, so they are left out here and the rules checked on the final database
set violations $::env(REPORTS_DIR)/version_route_drc.rpt
file delete $violations
detailed_route -output_drc $violations -droute_end_iter 64 -bottom_routing_layer Metal1 -top_routing_layer Metal3 \
    -via_in_pin_bottom_layer Metal1 -via_in_pin_top_layer Metal1 -skip_antennas -verbose 1
write_def $::env(RESULTS_DIR)/3_version_routed.def
