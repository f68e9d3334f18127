set platform $::env(PLATFORM_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

# corners
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $sram_masters {
    read_liberty -corner slow $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
    # the SRAMs have no -40 C view
    read_liberty -corner fast $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

# Anything that reading the constraints prints, such as a pattern that matches nothing, stops the flow.
proc read_constraints {} {
    with_output_to_variable complaints { read_sdc constraints/func.sdc }
    if {[string trim $complaints] ne ""} {
        puts $complaints
        error "constraints: constraints/func.sdc does not read cleanly"
    }
}

proc load_stage {name} {
    read_db $::env(RESULTS_DIR)/$name.odb
    read_constraints
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# worst setup and hold slack by corner, for the run table
proc report_corners {name} {
    set file [open $::env(REPORTS_DIR)/${name}_slack.txt w]
    foreach corner {slow fast} {
        set line [format "%s setup %.3f tns %.3f hold %.3f hold_tns %.3f" $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
        puts $line
        puts $file $line
    }
    close $file
}

proc save_stage {name} {
    write_db $::env(RESULTS_DIR)/$name.odb
    write_def $::env(RESULTS_DIR)/$name.def
}
