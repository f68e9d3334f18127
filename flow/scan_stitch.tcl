source flow/setup.tcl
load_stage 6_global_place

set block [ord::get_db_block]

# The clock port behind a pin, through clock gates and buffers.
proc clock_source {net} {
    while {$net ne "NULL"} {
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} { return [$term getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set input ""
        foreach pin {CLK A} {
            set iterm [$driver findITerm $pin]
            if {$iterm ne "NULL"} { set input $iterm; break }
        }
        if {$input eq ""} { return "" }
        set net [$input getNet]
    }
    return ""
}

proc output_net {flop} {
    set iterm [$flop findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set term [[ord::get_db_block] findBTerm $name]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $term connect $net
    }
    return $net
}

# Chains run north along the west half of their stripe and back south along the east half, so that
# both ends lie near the scan pins on the south edge.
proc chain_order {flops} {
    set sorted [lsort -integer -index 1 $flops]
    set middle [expr {[llength $sorted] / 2}]
    set north [lsort -integer -index 2 [lrange $sorted 0 [expr {$middle - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $sorted $middle end]]
    return [lmap entry [concat $north $south] { lindex $entry 0 }]
}

# flops by clock, spare flops left off the chains
set domains {clk {} cfg_clk {}}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $source]} { error "scan stitch: [$inst getName] has no clock from clk or cfg_clk" }
    lassign [$inst getLocation] x y
    dict lappend domains $source [list $inst $x $y]
}

# chains 0 to 6 split the clk flops into stripes of equal count from west to east, chain 7 takes cfg_clk
set chains {}
set flops [lsort -integer -index 1 [dict get $domains clk]]
set count [llength $flops]
for {set chain 0} {$chain < 7} {incr chain} {
    set first [expr {$chain * $count / 7}]
    set last [expr {($chain + 1) * $count / 7 - 1}]
    lappend chains [chain_order [lrange $flops $first $last]]
}
lappend chains [chain_order [dict get $domains cfg_clk]]

set chain 0
foreach order $chains {
    # A chain must not end on the first stage of a synchronizer, so the last other flop moves to the end.
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![string match *stage1* [[lindex $order $index] getName]]} break
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

    set previous [port_net scan_in\[$chain\]]
    foreach flop $order {
        [$flop findITerm SCD] connect $previous
        set previous [output_net $flop]
    }

    # scan_out comes tied low from synthesis, so its old driver goes with the tie
    set term [$block findBTerm scan_out\[$chain\]]
    set old [$term getNet]
    $term disconnect
    $term connect $previous
    while {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
        set driver [[lindex [$old getITerms] 0] getInst]
        set input [lindex [lmap iterm [$driver getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0]
        set next [expr {$input eq "" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
        set old $next
    }
    puts "scan chain $chain: [llength $order] flops"
    incr chain
}

save_stage 7_scan_stitch
