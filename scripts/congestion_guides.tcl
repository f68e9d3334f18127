source flow/setup.tcl
read_db $::env(DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl

# the router's settings of the global route stage
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -guide_file $::env(GUIDE_OUT)
