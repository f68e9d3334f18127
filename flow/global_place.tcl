source flow/setup.tcl
load_stage 5_power_grid

# each constant pin gets its own tie cell beside it
repair_tie_fanout -separation 1.0 sg13g2_tielo/L_LO
repair_tie_fanout -separation 1.0 sg13g2_tiehi/L_HI

set_routing_layers -signal Metal2-Metal5
global_placement -timing_driven -routability_driven -density 0.60

save_stage 6_global_place
