read_db $::env(DATABASE)
# spares that a metal-only ECO connected, listed by its stage, count as logic
set used_spares {}
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
    set file [open $::env(USED_SPARES)]
    foreach line [split [read $file] \n] {
        if {[string trim $line] ne "" && ![string match #* $line]} { lappend used_spares [string trim $line] }
    }
    close $file
}
proc spare {name} { expr {[string match spare_* $name] && [lsearch -exact $::used_spares $name] < 0} }

set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# What drives a clock pin once buffers and inverters are passed: a clock gate, a port or other logic.
proc clock_driver {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} { return port }
        set driver [driver_of $net]
        if {$driver eq ""} { return open }
        if {[[$driver getMTerm] getName] eq "GCLK"} { return gate }
        set inputs {}
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} { lappend inputs $iterm }
        }
        if {[llength $inputs] != 1} { return logic }
        set net [[lindex $inputs 0] getNet]
    }
    return open
}

# a net driven by a tie cell, which has no inputs
proc tied {net} {
    if {$net eq "NULL"} { return 0 }
    set driver [driver_of $net]
    if {$driver eq ""} { return 0 }
    foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} { return 0 }
    }
    return 1
}

set flops 0
set gated 0
set ungated {}
set spares 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$master findMTerm GCLK] ne "NULL"} continue

    # Spare flops are counted apart, and only while their clock pin is tied.
    if {[spare [$inst getName]]} {
        if {![tied [$clock getNet]]} { error "clock gating: spare flop [$inst getName] is clocked" }
        incr spares
        continue
    }
    incr flops
    set driver [clock_driver [$clock getNet]]
    if {$driver eq "gate"} {
        incr gated
    } else {
        # group by the register's name, without bit index and cell suffix
        regsub {(\\?\[[0-9]+\\?\])*\$.*$} [$inst getName] "" register
        dict incr ungated "$register ($driver)"
    }
}
if {$flops == 0} { error "clock gating: no flops in $::env(DATABASE)" }

set share [expr {100.0 * $gated / $flops}]
set output [open $::env(OUTPUT) w]
puts $output [format "flops %d gated %d share %.1f%%" $flops $gated $share]
foreach {register count} [lsort -stride 2 -index 0 $ungated] {
    puts $output [format "ungated %4d %s" $count $register]
}
close $output
puts [format "clock gating: %d of %d flops behind clock gates, %.1f%% (limit %s%%)" $gated $flops $share $::env(LIMIT)]
puts "clock gating: $spares spare flops with a tied clock, not counted"
if {$share < $::env(LIMIT)} { error "clock gating: share of gated flops under the limit" }
