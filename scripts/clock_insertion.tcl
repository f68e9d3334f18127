set platform $::env(PLATFORM_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(CLOCK_CORNER)

# one corner a session, so that no other corner's delays mix in
set cell_view [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_view [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cell_view.lib
foreach master {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${master}_$sram_view.lib
}
read_db $::env(DATABASE)
read_spef $::env(PARASITICS)
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# insertion delay of each clock at its registers, gates and memories, without the derates for variation
unset_timing_derate
report_clock_latency -digits 3
