set views $::env(VIEWS_DIR)

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_db $::env(RESULTS_DIR)/final.odb

# netlists with and without supply pins
write_verilog $views/rbw_filter.v
write_verilog -include_pwr_gnd $views/rbw_filter_power.v

# The abstract closes every layer over the bounding box. The outline script then cuts it to the L,
# leaves TopMetal2 to the chip and opens the way to the pins inside the notch edge.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_WORK)/rbw_filter_box.lef
