source flow/setup.tcl
load_stage 8_detail_place
estimate_parasitics -placement

# IHP's Liberty allows a fanout of 8 on every net, clock nets included, so no leaf drives more than 8 sinks.
# The skew limit keeps the registers at the ports near the mean arrival that their budgets count from.
set tree_options [list -sink_clustering_size 8]
set skew_limit 0.25

# the router's own options for the tree
source $::env(CLOCK_TREE_HOOK)
clock_tree_synthesis {*}$tree_options
report_cts -out_file $::env(REPORTS_DIR)/clock_tree.rpt

# The downconverter in the notch was timed against release 1.4's capture of its stream, so clk gets delay
# at its root until the mean arrival at the s_axis registers reaches 1.4's at the slow corner, and
# cfg_clk until that at the register port's registers does (Floorplan, section Clock trees). This stage's
# estimate misses the extracted layout by some tens of picoseconds, so the routed layout is measured at
# sign-off's RC and the miss comes back here as an offset on the aim (clock_offsets.tcl) until the two agree.
source flow/port_arrival.tcl
set arrival_aims {clk 1.7376 cfg_clk 0.7683}
set aim_interfaces {clk s_axis cfg_clk reg}
set offsets $::env(RESULTS_DIR)/clock_offsets.tcl
source [expr {[file exists $offsets] ? $offsets : "flow/clock_offsets.tcl"}]
set driver_cell sg13g2_buf_16
set delay_cell sg13g2_buf_4
set delay_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
unset_timing_derate
set port_pins {}
dict for {clock interface} $aim_interfaces { dict set port_pins $clock [port_register_pins $interface] }

proc port_mean {clock} {
    estimate_parasitics -placement
    return [lindex [port_arrival $clock [dict get $::port_pins $clock] max] 0]
}

# The first delay cell stands beside the clock pin and drives the root wire, which the port drove. The
# estimate misjudges that wire by tens of picoseconds when a weak driver takes it. Further cells go in
# between the pin and the first, on short wires, until the mean reaches the aim. Then the sizes of the
# last cells, or one cell fewer, are chosen to bring the mean nearest below the aim, and the leaf
# buffers close the rest by steps of a few picoseconds.
proc insert_delay {clock index} {
    set port [[ord::get_db_block] findBTerm $clock]
    set master [expr {$index == 0 ? $::driver_cell : $::delay_cell}]
    insert_buffer -net [[$port getNet] getName] -buffer_cell $master -buffer_name ${clock}_delay_$index \
        -net_name ${clock}_delayed_$index
    set cell [[lindex [[$port getNet] getITerms] 0] getInst]
    set box [[lindex [$port getBPins] 0] getBBox]
    $cell setLocation [$box xMin] [expr {[$box yMax] + [ord::microns_to_dbu 4]}]
    $cell setPlacementStatus PLACED
    return $cell
}

proc size_choices {cells} {
    if {[llength $cells] == 0} { return [list {}] }
    set choices {}
    foreach rest [size_choices [lrange $cells 1 end]] {
        foreach master $::delay_sizes { lappend choices [concat [list $master] $rest] }
    }
    return $choices
}

proc best_sizes {clock aim cells} {
    set tuned [lrange $cells end-2 end]
    if {[llength $cells] > 1} { set tuned [lrange [lrange $cells 1 end] end-2 end] }
    set best {}
    foreach choice [size_choices $tuned] {
        foreach cell $tuned master $choice { $cell swapMaster [[ord::get_db] findMaster $master] }
        set mean [port_mean $clock]
        set error [expr {$mean <= $aim ? $aim - $mean : 1e9}]
        if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $choice] }
    }
    foreach cell $tuned master [lindex $best 1] { $cell swapMaster [[ord::get_db] findMaster $master] }
    return [lindex $best 0]
}

foreach {clock aim} $arrival_aims {
    set aim [expr {$aim + [dict get $estimate_offsets $clock]}]
    set mean [port_mean $clock]
    set cells {}
    while {$mean < $aim && [llength $cells] < 12} {
        lappend cells [insert_delay $clock [llength $cells]]
        set mean [port_mean $clock]
    }
    if {[llength $cells] > 0} {
        set with_all [best_sizes $clock $aim $cells]
        set last [lindex $cells end]
        set sizes [lmap cell $cells { [$cell getMaster] getName }]
        remove_buffers [$last getName]
        set fewer [expr {[llength $cells] > 1 ? [best_sizes $clock $aim [lrange $cells 0 end-1]] : $aim - [port_mean $clock]}]
        if {$fewer <= $with_all} {
            set cells [lrange $cells 0 end-1]
        } else {
            set cell [insert_delay $clock [llength $cells]]
            set cells [lreplace $cells end end $cell]
            foreach cell $cells master $sizes { $cell swapMaster [[ord::get_db] findMaster $master] }
        }
        set mean [port_mean $clock]
    }
    puts [format "clock delay: %s at %d cells (%s), port registers at %.3f ns for an aim of %.3f ns" $clock [llength $cells] \
        [join [lmap cell $cells { string map {sg13g2_ ""} [[$cell getMaster] getName] }] " "] $mean $aim]
}
# The root delay comes in steps of some 40 ps. The leaf buffers of the port registers then close the
# rest: one size up or down moves the arrival of their few sinks, and so the mean, by a few picoseconds.
set clock_sizes {
    {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
}
set leaf_tolerance 0.003

proc clock_driver {iterm} {
    foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} { return [$driver getInst] }
    }
    return ""
}

proc clock_family {cell} {
    set name [[$cell getMaster] getName]
    foreach family $::clock_sizes {
        if {$name in $family} { return $family }
    }
    return ""
}

# the buffers and inverters that drive port registers of a clock, by the count of those they drive
# Cells further up drive long wires, whose delay this stage's estimate misjudges by tens of picoseconds.
proc port_clock_cells {clock} {
    set cells {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {[get_full_name $pin] ni [dict get $::port_pins $clock]} continue
        set cell [clock_driver [[ord::get_db_block] findITerm [get_full_name $pin]]]
        if {$cell ne "" && [clock_family $cell] ne ""} { dict incr cells [$cell getName] }
    }
    return [lsort -stride 2 -index 1 -integer -decreasing $cells]
}

proc resize {cell step} {
    set family [clock_family $cell]
    set name [[$cell getMaster] getName]
    set index [expr {[lsearch $family $name] + $step}]
    if {$index < 0 || $index >= [llength $family]} { return "" }
    $cell swapMaster [[ord::get_db] findMaster [lindex $family $index]]
    return $name
}

foreach {clock aim} $arrival_aims {
    set aim [expr {$aim + [dict get $estimate_offsets $clock]}]
    set mean [port_mean $clock]
    set moves 0
    set spent {}
    while {abs($mean - $aim) > $leaf_tolerance} {
        set direction [expr {$mean > $aim ? 1 : -1}]
        set moved 0
        foreach {name sinks} [port_clock_cells $clock] {
            if {[dict exists $spent $name]} continue
            set cell [[ord::get_db_block] findInst $name]
            set old [resize $cell $direction]
            if {$old eq ""} continue
            set trial [port_mean $clock]
            if {abs($trial - $aim) < abs($mean - $aim)} {
                set mean $trial
                incr moves
                set moved 1
                break
            }
            $cell swapMaster [[ord::get_db] findMaster $old]
            dict set spent $name 1
        }
        if {!$moved} break
    }
    set mean [port_mean $clock]
    puts [format "clock cells: %s, %d resized ahead of the port registers, port registers at %.3f ns for an aim of %.3f ns" $clock $moves $mean $aim]
}
detailed_placement

# Port budgets count from the registers' mean clock arrival once the tree stands, so the constraints are
# read again. scan_en has a delay on each clock, and the first of them would replace the other while the
# file is read, so both go first.
foreach clock {clk cfg_clk} {
    unset_input_delay -clock $clock [get_ports scan_en]
}
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# repair at both corners
# Hold into the SRAMs binds at the slow corner, where their input hold is 0.92 to 1.04 ns, and gets
# 0.1 ns in hand against the routing to come.
repair_design
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

estimate_parasitics -placement
report_corners 9_clock_tree
report_clock_skew
report_clock_skew -hold
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/clock_tree_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/clock_tree_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/clock_tree_electrical.rpt
report_design_area

save_stage 9_clock_tree
