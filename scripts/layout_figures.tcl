set platform $::env(PLATFORM_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out [open $::env(FIGURES_OUT) w]

# One corner a session, at its own RC. Without a corner only the cells are counted.
set corner ""
if {[info exists ::env(FIGURES_CORNER)]} { set corner $::env(FIGURES_CORNER) }
if {$corner ne ""} {
    set cell_view [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
    set sram_view [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
    read_liberty $platform/lib/sg13g2_stdcell_$cell_view.lib
    foreach master {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
        read_liberty $kit/sg13g2_sram/lib/${master}_$sram_view.lib
    }
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
# cells by role, from the names that the stages give them
set roles {
    hold "hold buffers" rebuffer "setup buffers" load_slew "slew buffers" fanout "fanout buffers"
    split "split buffers" wire "wire buffers" max_cap "capacitance buffers" input "input port buffers"
    output "output port buffers" clkbuf "clock buffers" clkload "clock loads" clk_delay "clk root delay cells"
    cfg_clk_delay "cfg_clk root delay cells"
    remap "remapped gates" ANTENNA "antenna diodes" spare "spare cells" DECAP "decap" FILLER "filler"
    TAP "tap cells"
}
set counts {}
set decap 0.0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set role logic
    foreach {prefix label} $roles {
        if {[string match ${prefix}* $name]} { set role $prefix; break }
    }
    dict incr counts $role
    set master [[$inst getMaster] getName]
    if {$role eq "DECAP"} {
        set decap [expr {$decap + [dict get {sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179} $master]}]
        dict incr counts decap:$master
    }
}
dict for {prefix label} $roles {
    set count 0
    if {[dict exists $counts $prefix]} { set count [dict get $counts $prefix] }
    puts $out [format "cells %s: %d" $label $count]
}
puts $out [format "cells other: %d" [expr {[dict exists $counts logic] ? [dict get $counts logic] : 0}]]
foreach master {sg13g2_decap_8 sg13g2_decap_4} {
    set count [expr {[dict exists $counts decap:$master] ? [dict get $counts decap:$master] : 0}]
    puts $out "decap $master: $count"
}
puts $out [format "decap capacitance: %.1f pF" $decap]
if {$corner eq ""} {
    close $out
    exit
}
read_spef $::env(PARASITICS)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
unset_timing_derate

# clock trees
# Each tree is walked from its port through buffers, inverters and clock gates. Any other cell on a
# clock net stops the script, since it would be counted as neither.
proc clock_role {master} {
    set name [$master getName]
    if {[$master isBlock]} { return sink }
    if {[string match sg13g2_*lgcp_* $name]} { return gate }
    if {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name] || [string match sg13g2_dlygate* $name]} { return buffer }
    if {[string match sg13g2_sdf* $name] || [string match sg13g2_df* $name]} { return sink }
    return other
}

proc clock_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

foreach clock {clk cfg_clk} {
    set buffers 0
    set gates 0
    set flops 0
    set memories 0
    set levels {}
    set sink_pins {}
    set front [list [list [[$block findBTerm $clock] getNet] 0]]
    while {[llength $front]} {
        set next {}
        foreach entry $front {
            lassign $entry net depth
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set role [clock_role $master]
                if {[string match spare_* [$inst getName]]} { error "clock tree: spare cell [$inst getName] on $clock" }
                switch $role {
                    buffer {
                        incr buffers
                        lappend next [list [clock_output $inst] [expr {$depth + 1}]]
                    }
                    gate {
                        # a gate's own enable flop is its sink, its clock input takes the tree on
                        if {[[$iterm getMTerm] getName] ne "CLK"} { error "clock tree: $clock reaches [$inst getName]/[[$iterm getMTerm] getName]" }
                        incr gates
                        lappend next [list [clock_output $inst] [expr {$depth + 1}]]
                    }
                    sink {
                        if {[$master isBlock]} { incr memories } else { incr flops }
                        lappend levels $depth
                        lappend sink_pins "[$inst getName]/[[$iterm getMTerm] getName]"
                    }
                    default { error "clock tree: $clock reaches [$inst getName] ([$master getName])" }
                }
            }
        }
        set front $next
    }

    # arrival at the register and memory clock pins, without derates
    set total 0.0
    set earliest 1e9
    set latest -1e9
    foreach name $sink_pins {
        set pin [get_pins $name]
        set arrival [get_property $pin arrival_max_rise]
        set total [expr {$total + $arrival}]
        set earliest [expr {min($earliest, $arrival)}]
        set latest [expr {max($latest, $arrival)}]
    }
    set count [llength $sink_pins]
    puts $out [format "clock %s: %d sinks (%d flops, %d SRAM clock pins), %d buffers and inverters, %d gates, levels %d to %d" \
        $clock $count $flops $memories $buffers $gates [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels]]
    puts $out [format "clock %s at %s: arrival at the sinks %.3f to %.3f ns, mean %.3f ns" \
        $clock $corner $earliest $latest [expr {$total / $count}]]
}

close $out
