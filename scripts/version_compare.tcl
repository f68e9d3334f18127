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

set read_data [get_pins -of_objects [get_cells u_reg_file.bus_read_data*] -filter name==D]
puts "compare: hold into u_wb0 write data: [worst min -to [get_pins u_wb0.u_macro/A_DIN*]]"
puts "compare: held address into the read data: [worst max -from [get_cells u_reg_bridge.bus_address*] -to $read_data]"
if {[info exists ::env(THROUGH_CELLS)]} {
    set file [open $::env(THROUGH_CELLS)]
    set cells [lsearch -all -inline -not -glob [split [string trim [read $file]] \n] #*]
    close $file
    set outputs [get_pins -of_objects [get_cells $cells] -filter direction==output]
    puts "compare: through the VERSION gates: [worst max -from [get_cells u_reg_bridge.bus_address*] -through $outputs -to $read_data]"
}
puts "compare: worst setup: [worst max]"
puts "compare: worst hold: [worst min]"

# clock arrival at every register and macro clock pin, without the derates for variation (in ns)
unset_timing_derate
foreach pin [all_registers -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {[string is double -strict $late] && [string is double -strict $early]} {
        puts [format "arrival: %s %.6f %.6f" [get_full_name $pin] $early $late]
    }
}
