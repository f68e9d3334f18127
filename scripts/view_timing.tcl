set platform $::env(PLATFORM_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set views $::env(VIEWS_DIR)
set role $::env(VIEW_ROLE)
set corner $::env(VIEW_CORNER)
set srams {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

# corner
set cell_view [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_view [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_$cell_view.lib

# the routed block with its parasitics, or the wrapper around its view
if {$role eq "view"} {
    read_lef $views/rbw_filter.lef
    read_liberty $::env(LIBRARY)
    read_verilog $::env(WRAPPER)
    link_design rbw_filter_view_top
} else {
    foreach master $srams {
        read_lef $kit/sg13g2_sram/lef/$master.lef
        read_liberty $kit/sg13g2_sram/lib/${master}_$sram_view.lib
    }
    read_verilog $views/rbw_filter.v
    link_design rbw_filter
    set parasitics $views/rbw_filter.spef
    if {[info exists ::env(VIEW_PARASITICS)]} { set parasitics $::env(VIEW_PARASITICS) }
    read_spef $parasitics

    # Only a driver whose net has no load may go without parasitics, such as the unused read port of u_ob.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found 0 partially unannotated drivers} $annotation]} { error "parasitics: $annotation" }
    foreach line [split $annotation \n] {
        if {![string match " *" $line]} continue
        set net [get_nets -quiet -of_objects [get_pins [string trim $line]]]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            error "parasitics: driver [string trim $line] has loads but no parasitics"
        }
    }
}

# Anything that reading the constraints prints is taken for a fault of the constraints.
with_output_to_variable complaints { read_sdc $::env(CONSTRAINTS) }
if {[string trim $complaints] ne ""} {
    error "constraints: $::env(CONSTRAINTS) does not read cleanly: $complaints"
}

set output [open $::env(OUTPUT) w]

# clock arrival at each reference pin, early and late
if {$role eq "resolve"} {
    set names [open $::env(REFERENCE_PINS)]
    foreach name [split [string trim [read $names]] \n] {
        set pin [get_pins $name]
        puts $output [join [list $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] \t]
    }
    close $names
    close $output
    exit
}

# Worst path at each port for each edge, check and pair of clocks. A port may carry delays on both
# clocks, so every clock at the far end is asked for apart, and each path group gives its worst path.
proc record {output port direction edge delay paths} {
    foreach path $paths {
        set start [get_property $path startpoint_clock]
        set end [get_property $path endpoint_clock]
        set start [expr {$start eq "" ? "none" : [get_name $start]}]
        set end [expr {$end eq "" ? "none" : [get_name $end]}]
        puts $output [join [list [get_full_name $port] $direction $start $end $edge $delay \
            [get_property $path slack] [get_property $path arrival] [get_property $path required]] \t]
    }
}

set sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
}
foreach port [all_inputs] {
    if {[get_full_name $port] in $sources} continue
    foreach clock [all_clocks] {
        foreach edge {rise fall} {
            foreach delay {max min} {
                record $output $port input $edge $delay \
                    [find_timing_paths -${edge}_from $port -to $clock -path_delay $delay -group_path_count 1]
            }
        }
    }
}
foreach port [all_outputs] {
    foreach clock [all_clocks] {
        foreach edge {rise fall} {
            foreach delay {max min} {
                record $output $port output $edge $delay \
                    [find_timing_paths -from $clock -${edge}_to $port -path_delay $delay -group_path_count 1]
            }
        }
    }
}
close $output
