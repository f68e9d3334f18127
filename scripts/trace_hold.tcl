set platform $::env(PLATFORM_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(TRACE_CORNER)
set srams {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

# one corner a session
set cell_view [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_view [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cell_view.lib
foreach master $srams {
    read_liberty $kit/sg13g2_sram/lib/${master}_$sram_view.lib
}

# a database, or a DEF with the LEF views
set layout $::env(DATABASE)
if {[file extension $layout] eq ".def"} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach master $srams { read_lef $kit/sg13g2_sram/lef/$master.lef }
    read_def $layout
} else {
    read_db $layout
}
read_spef $::env(PARASITICS)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_cmd_units -time ns -capacitance fF -resistance kohm

# Parasitics of another layout leave its new nets bare, so the trace stops on a path pin without them.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
regexp {Found (\d+) unannotated drivers} $annotation -> bare
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
puts "trace: parasitics $::env(PARASITICS): $bare unannotated and $partial partially annotated drivers"
set bare_pins {}
foreach line [split $annotation \n] {
    if {[string match " *" $line]} { dict set bare_pins [string trim $line] 1 }
}

# the named path: a butterfly result into the write data of u_wb0
set from {u_fft_engine.u_butterfly.result[55]$_DFF_P_/CLK}
set to {u_wb0.u_macro/A_DIN[23]}
if {[info exists ::env(TRACE_FROM)]} { set from $::env(TRACE_FROM) }
if {[info exists ::env(TRACE_TO)]} { set to $::env(TRACE_TO) }
report_checks -path_delay min -from [get_pins $from] -to [get_pins $to] -format full_clock_expanded \
    -fields {slew cap fanout input_pin net} -digits 4

# A report or an arrival query frees the path ends found before it, so the path is searched after them.
set launch_clock [get_property [get_pins $from] arrival_min_rise]
set ends [find_timing_paths -path_delay min -from [get_pins $from] -to [get_pins $to]]
if {[llength $ends] == 0} { error "no hold path from $from to $to" }
set end [lindex $ends 0]

# totals of each part of the check
proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }
set arrival [$end data_arrival_time]
set capture_clock [$end target_clk_delay]
set required [$end data_required_time]
set hold [$end margin]
puts "trace: launch clock arrival [format %.1f [expr {$launch_clock * 1000}]] ps"
puts "trace: data path [format %.1f [expr {$arrival * 1e12 - $launch_clock * 1000}]] ps"
puts "trace: capture clock arrival [ps $capture_clock] ps"
puts "trace: uncertainty less reconvergence credit [ps [expr {$required - $capture_clock - $hold}]] ps"
puts "trace: library hold time [ps $hold] ps"
puts "trace: slack [ps [$end slack]] ps"

# wire and pin load of every net on the launch clock, data and capture clock paths
set nets {}
foreach pin [concat [lreverse [[$end path] pins]] [lreverse [[$end target_clk_path] pins]]] {
    if {[dict exists $bare_pins [get_full_name $pin]]} { error "[get_full_name $pin] has no parasitics" }
    foreach net [get_nets -quiet -of_objects $pin] {
        if {$net eq "NULL"} continue
        if {[lsearch -exact $nets [get_full_name $net]] < 0} { lappend nets [get_full_name $net] }
    }
}
foreach net $nets {
    sta::redirect_string_begin
    report_net -digits 4 $net
    set text [sta::redirect_string_end]
    regexp {Pin capacitance: (\S+)} $text -> pins
    regexp {Wire capacitance: (\S+)} $text -> wire
    regexp {Number of pins: (\d+)} $text -> count
    puts "net: $net pins $count pin cap $pins fF wire cap $wire fF"
}

# clock arrival at every register and memory
foreach pin [all_registers -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} continue
    puts "sink: [get_full_name $pin] $early $late"
}
