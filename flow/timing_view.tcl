set platform $::env(PLATFORM_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)

# One corner a session: with several loaded, the fast view would take the slow corner's clock to output.
# The SRAMs have no -40 C view, so the fast corner takes their -55 C one.
set cell_view [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_view [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cell_view.lib
foreach master {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${master}_$sram_view.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_db $::env(RESULTS_DIR)/final.odb

# parasitics of the corner's RC, the nominal extraction unless named
set parasitics $views/rbw_filter.spef
if {[info exists ::env(VIEW_PARASITICS)]} { set parasitics $::env(VIEW_PARASITICS) }
read_spef $parasitics

# A timer may count the driving cells of the inputs into every arc of the view, and the parent counts
# its own, so the functional constraints of the hand-off are read without them.
set source [open $views/rbw_filter_func.sdc]
set constraints [open $::env(VIEW_WORK)/func_$corner.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} { puts $constraints $line }
}
close $source
close $constraints
read_sdc $::env(VIEW_WORK)/func_$corner.sdc

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set library $views/rbw_filter_$corner.lib
if {[info exists ::env(VIEW_LIBRARY)]} { set library $::env(VIEW_LIBRARY) }
write_timing_model -library_name rbw_filter_$corner $library
