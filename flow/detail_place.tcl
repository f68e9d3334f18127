source flow/setup.tcl
load_stage 7_scan_stitch

# port buffers
# buffer_ports leaves out test_mode, which case analysis hides, and the resets, whose nets reach the
# untouchable bypass multiplexers, so those get theirs by name.
buffer_ports
foreach port {test_mode rst_n cfg_rst_n} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -buffer_name ${port}_buffer -net_name ${port}_buffered
}

estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# Untimed paths stop the flow. Spare flops have a tied clock, so their clock pins are the only ones that
# may stand unclocked, and a section that lists nothing else is dropped.
with_output_to_variable gaps { check_setup -verbose }
set sections {}
foreach line [split $gaps \n] {
    if {[string trim $line] eq ""} continue
    if {![string match " *" $line]} {
        lappend sections [list $line]
    } elseif {![regexp {^\s+spare_\S+/CLK$} $line]} {
        lset sections end [concat [lindex $sections end] [list $line]]
    }
}
set left [lmap section $sections { expr {[llength $section] > 1 ? [join $section \n] : [continue]} }]
if {[llength $left] > 0} {
    puts [join $left \n]
    error "constraints: paths left untimed"
}

# Spare clusters at the register map go into the gaps that the legal placement leaves. Spare flops have
# a tied clock, so they come after the check for untimed paths.
set spare_part register
source flow/spares.tcl
check_placement

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/place_electrical.rpt

write_verilog $::env(RESULTS_DIR)/8_detail_place.v
save_stage 8_detail_place
