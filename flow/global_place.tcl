source flow/setup.tcl
load_stage 5_power_grid

# each constant pin gets its own tie cell beside it
repair_tie_fanout -separation 1.0 sg13g2_tielo/L_LO
repair_tie_fanout -separation 1.0 sg13g2_tiehi/L_HI

# spare clusters on a grid, fixed ahead of placement
set spare_part grid
source flow/spares.tcl

# A denser placement keeps the wires of the butterfly and its clock short: 0.70 took 2% off the
# workload's power against 0.60, at a setup slack still above 0.2 ns (run place-03).
set_routing_layers -signal Metal2-Metal5
global_placement -timing_driven -routability_driven -density 0.70

save_stage 6_global_place
