set platform $::env(PLATFORM_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set views $::env(VIEWS_DIR)

# The routed DEF is read with the kit's LEFs rather than the database, whose cut layers carry the
# via resistances of the platform's estimate (a tenth of the LEF's) once setRC.tcl has been sourced.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
set layout $::env(RESULTS_DIR)/final.def
if {[info exists ::env(EXTRACT_DEF)]} { set layout $::env(EXTRACT_DEF) }
read_def $layout

foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} { puts "cut [$layer getName] [$layer getResistance] ohm" }
}

# nominal extraction
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/rbw_filter.spef

# The rules describe the nominal process only. Maximum and minimum RC take its capacitance, ground and
# coupling, times 1.12 and 0.88 and keep its resistance. Each factor applies to the extracted values,
# not to the last adjusted ones.
adjust_rc -res_factor 1.0 -gndc_factor 1.12 -cc_factor 1.12
write_spef $views/rbw_filter_max.spef
adjust_rc -res_factor 1.0 -gndc_factor 0.88 -cc_factor 0.88
write_spef $views/rbw_filter_min.spef
