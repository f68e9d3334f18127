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

proc input_port {net} {
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} { return [$term getName] }
    }
    return ""
}

proc input_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend pins $iterm }
    }
    return $pins
}

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
    while {$net ne "NULL"} {
        set port [input_port $net]
        if {$port ne ""} { return $port }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL"} {
            set net [$clock_pin getNet]
            continue
        }
        set inputs [input_pins $inst]
        if {[llength $inputs] != 1} { return "" }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# Each chain is walked back from its scan_out pin. Buffers and inverters that the tree or the repair
# put on the scan path are passed, and inverters change the polarity at scan_out.
set output [open $::env(OUTPUT) w]
set instances [llength [$block getInsts]]
set chained {}
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm scan_out\[$chain\]] getNet]
    set flops {}
    set inverted 0
    while 1 {
        if {$net eq "NULL"} { error "scan chain $chain: open net after [llength $flops] flops" }
        if {[llength $flops] > $instances} { error "scan chain $chain: runs in a loop" }
        set source [input_port $net]
        if {$source ne ""} break
        set driver [driver_of $net]
        if {$driver eq ""} { error "scan chain $chain: net [$net getName] has no driver" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set scan_data [$inst findITerm SCD]
        if {$scan_data ne "NULL"} {
            if {[spare [$inst getName]]} { error "scan chain $chain: passes through spare flop [$inst getName]" }
            if {[[$driver getMTerm] getName] eq "Q_N"} { set inverted [expr {!$inverted}] }
            set flops [linsert $flops 0 $inst]
            set net [$scan_data getNet]
            continue
        }
        set inputs [input_pins $inst]
        if {[llength $inputs] != 1} { error "scan chain $chain: passes through [$inst getName] ($master)" }
        if {[string match *_inv_* $master]} { set inverted [expr {!$inverted}] }
        set net [[lindex $inputs 0] getNet]
    }
    if {$source ne "scan_in\[$chain\]"} { error "scan chain $chain: starts at $source" }
    if {[llength $flops] == 0} { error "scan chain $chain: no flops" }

    set clock [clock_port [[[lindex $flops 0] findITerm CLK] getNet]]
    if {$clock ni {clk cfg_clk}} { error "scan chain $chain: first flop has no clock from clk or cfg_clk" }
    puts $output "+length$chain=[llength $flops] +clock$chain=$clock +inverted$chain=$inverted"
    puts "scan chain $chain: [llength $flops] flops on $clock[expr {$inverted ? ", inverted" : ""}]"
    foreach flop $flops { dict set chained $flop $chain }
}
close $output

# Spare flops stand on no chain and are counted apart. Every other scan flop must be on one.
set spares 0
set unchained {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    if {[spare [$inst getName]]} {
        incr spares
    } elseif {![dict exists $chained $inst]} {
        lappend unchained [$inst getName]
    }
}
puts "scan chains: [dict size $chained] flops on the chains, $spares spare flops on none and not shifted"
if {[llength $unchained] > 0} {
    error "scan chains: [llength $unchained] flops on no chain, such as [lindex $unchained 0]"
}
