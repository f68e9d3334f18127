set platform $::env(PLATFORM_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set views $::env(VIEWS_DIR)

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_db $::env(RESULTS_DIR)/final.odb
read_spef $::env(RESULTS_DIR)/final.spef

# functional constraints with the port delays resolved against the built tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
write_sdc $views/rbw_filter.sdc

# netlists with and without supply pins
write_verilog $views/rbw_filter.v
write_verilog -include_pwr_gnd $views/rbw_filter_power.v

# The abstract closes every layer over the bounding box, which the outline script then cuts to the L.
write_abstract_lef -bloat_occupied_layers $views/rbw_filter_box.lef
