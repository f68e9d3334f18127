lassign $argv out_dir sdc
set sources [lrange $argv 2 end]
set platform $::env(PLATFORM_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

set_thread_count 8

# libraries, macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef -library $kit/sg13g2_sram/lef/$macro.lef
}

# Scan flops, latches, tri-state drivers, the clock gate without a test enable and flops with an inverted
# output are kept out, so that the layout can swap every flop for sg13g2_sdfrbpq_1 pin for pin.
set_dont_use {
    sg13g2_sdf* sg13g2_dfrbp_* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_sighold
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_ebufn_* sg13g2_einvn_*
}

# design
read_rtl -top rbw_filter $sources
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
# the reset synchronizers' test-mode multiplexers stay one kit cell each
set_dont_touch {u_rst_sync_clk.u_bypass u_rst_sync_cfg.u_bypass}
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/rbw_filter.v
