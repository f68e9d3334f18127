set platform $::env(PLATFORM_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(COMPARE_CORNER)

# one corner a session, at sign-off's own parasitics of that corner
set cell_view [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_view [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cell_view.lib
foreach master {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${master}_$sram_view.lib
}
read_db $::env(DATABASE)
read_spef $::env(PARASITICS)
set ::clock_tree_built 1
read_sdc constraints/func.sdc

proc worst {kind args} {
    set paths [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack {*}$args]
    if {[llength $paths] == 0} { return "none" }
    set path [lindex $paths 0]
    return [format "%.3f %s %s" [expr {[$path slack] * 1e9}] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}

puts "compare: hold into u_wb0 write data: [worst min -to [get_pins u_wb0.u_macro/A_DIN*]]"
puts "compare: setup into the butterfly results: [worst max -to [get_pins -of_objects [get_cells u_fft_engine.u_butterfly.result\\\[*] -filter name==D]]"
set flags [get_cells -quiet {u_fft_engine.u_butterfly.result_clipped* u_fft_engine.u_butterfly.result_forward*}]
if {[llength $flags] > 0} {
    puts "compare: setup into the butterfly clip flags: [worst max -to [get_pins -of_objects $flags -filter name==D]]"
}
puts "compare: worst setup: [worst max]"
puts "compare: worst hold: [worst min]"

# insertion delays without the derates for variation
unset_timing_derate
report_clock_latency -digits 3
