read_db $::env(DATABASE)

# typical corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
read_sdc $::env(SDC)

if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

read_vcd -scope $::env(SCOPE) -begin_time $::env(BEGIN) -end_time $::env(END) $::env(ACTIVITY)
