source flow/setup.tcl
set mode $::env(VIEW_MODE)

read_db $::env(RESULTS_DIR)/final.odb

# one SPEF for both corners unless each corner names its own (slow FILE fast FILE)
if {[info exists ::env(CORNER_PARASITICS)]} {
    foreach {corner parasitics} $::env(CORNER_PARASITICS) { read_spef -corner $corner $parasitics }
} else {
    read_spef $::env(RESULTS_DIR)/final.spef
}

# Each port delay is written against the register nearest the mean clock arrival at both corners, so
# the file needs none of the procedures that chose it.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set written $::env(VIEW_WORK)/rbw_filter_$mode.sdc
write_sdc -no_timestamp $written

# With both corners loaded, each driving cell is written with the slow corner's library, which a
# session at another corner doesn't have, so the library is left to the reader.
set source [open $written]
set constraints [open $::env(VIEWS_DIR)/rbw_filter_$mode.sdc w]
foreach line [split [string trimright [read $source] \n] \n] {
    if {[string match set_driving_cell* $line]} {
        regsub { -library \S+} $line {} line
    }
    puts $constraints $line
}
close $source
close $constraints
