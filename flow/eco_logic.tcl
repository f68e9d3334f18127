source flow/setup.tcl
read_db $::env(ECO_BASE)
set ::clock_tree_built 1
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# everything the patch touches, for the router and the run record
set ::changed_nets [dict create]
set ::new_cells {}
set ::new_flops {}
set ::removed_cells {}
set ::clock_requests {}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name" }
    return $net
}

proc touch {net} {
    if {$net ne "NULL"} { dict set ::changed_nets [$net getName] 1 }
}

# The patch's flops become scan flops under their own names.
proc eco_add_cell {name master} {
    set block [ord::get_db_block]
    if {[string match sg13g2_dfrbpq_* $master]} {
        set master sg13g2_sdfrbpq_1
        lappend ::new_flops $name
    }
    set library_cell [[ord::get_db] findMaster $master]
    if {$library_cell eq "NULL"} { error "eco: no cell $master" }
    odb::dbInst_create $block $library_cell $name
    lappend ::new_cells $name
}

proc eco_add_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}

proc eco_connect {inst pin net} {
    set iterm [[find_inst $inst] findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    set net [find_net $net]
    $iterm connect $net
    touch $net
}

proc eco_disconnect {inst pin} {
    set iterm [[find_inst $inst] findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
}

proc eco_remove_cell {name} {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isSpecial]} continue
        touch [$iterm getNet]
    }
    lappend ::removed_cells "$name [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
}

proc eco_remove_net {name} {
    set net [find_net $name]
    dict unset ::changed_nets $name
    odb::dbNet_destroy $net
}

proc eco_clock {inst pin source} {
    lappend ::clock_requests [list $inst $pin $source]
}

source $::env(ECO_PATCH)
puts "eco: [llength $::new_cells] cells added, [llength $::new_flops] of them flops, [llength $::removed_cells] removed"

# placement of the new logic
# Each new cell starts at the middle of the placed cells it connects to. Filler goes, decap stays, and
# every old cell is locked, so legalization moves only new cells into the filler's sites.
proc anchor {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] > 12} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
            lassign [$neighbour getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} { return {} }
    return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

set fill_removed 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr fill_removed
    }
}
puts "eco: $fill_removed filler cells removed"

# cells whose neighbours are new too take their place after them
for {set round 0} {$round < 4} {incr round} {
    foreach name $::new_cells {
        set inst [find_inst $name]
        if {[$inst isPlaced]} continue
        set place [anchor $inst]
        if {$place eq {}} continue
        $inst setLocation {*}$place
        $inst setPlacementStatus PLACED
    }
}
foreach name $::new_cells {
    if {![[find_inst $name] isPlaced]} { error "eco: $name has no placed neighbour" }
}

# clock of the new flops
# A new flop joins the nearest leaf of its gate's tree that has room under the fanout limit of 8, so the
# tree above it keeps its buffers and wires. Where every leaf is full, it gets a leaf buffer of its own,
# of the leaves' size, on the nearest branch with room.
proc clock_nets {root} {
    set leaves {}
    set branches {}
    set nets [list $root]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set buffers {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match sg13g2_buf_* [$master getName]]} {
                lappend buffers [$iterm getInst]
                lappend nets [[[$iterm getInst] findITerm X] getNet]
            }
        }
        if {[llength $buffers] > 0} {
            lappend branches [list $net [lindex $buffers 0]]
        } else {
            lappend leaves $net
        }
    }
    return [list $leaves $branches]
}

proc sinks {net} {
    return [llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]
}

proc nearest {nets x0 y0} {
    set best ""
    set best_distance 1e18
    foreach net $nets {
        if {[sinks $net] >= 8} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            set distance [expr {abs($x - $x0) + abs($y - $y0)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    return [list $best $best_distance]
}

# The flops of one gate go together: onto the nearest leaf that has room for all of them within 150 um,
# else onto a new leaf buffer on the nearest branch that drives leaf buffers. A far branch takes the
# buffer and the flops to its side, so that no trunk wire grows across the die.
proc location_of {net x0 y0} {
    set best_distance 1e18
    set place {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        set gap [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$gap < $best_distance} {
            set best_distance $gap
            set place [list $x $y]
        }
    }
    return $place
}

set groups [dict create]
foreach request $::clock_requests {
    lassign $request name pin source
    dict lappend groups $source [list $name $pin]
}

set ::clock_leaf_buffers {}
set leaf_index 0
dict for {source members} $groups {
    if {[$block findBTerm $source] ne "NULL"} {
        set root [[$block findBTerm $source] getNet]
    } else {
        set root [[[find_inst $source] findITerm GCLK] getNet]
    }
    set xs {}
    set ys {}
    foreach member $members {
        lassign [[find_inst [lindex $member 0]] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set center_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set center_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set count [llength $members]

    lassign [clock_nets $root] leaves branches
    set roomy [lmap net $leaves { expr {[sinks $net] + $count <= 8 ? $net : [continue]} }]
    lassign [nearest $roomy $center_x $center_y] leaf distance
    if {$leaf eq "" || $distance > 150000} {
        set leaf_names [lmap net $leaves { $net getName }]
        set parents {}
        foreach entry $branches {
            set net [lindex $entry 0]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set output [[$iterm getInst] findITerm X]
                if {$output ne "NULL" && [lsearch -exact $leaf_names [[$output getNet] getName]] >= 0} {
                    lappend parents $net
                    break
                }
            }
        }
        lassign [nearest $parents $center_x $center_y] branch distance
        if {$branch eq ""} {
            lassign [nearest [lmap entry $branches { lindex $entry 0 }] $center_x $center_y] branch distance
        }
        if {$branch eq ""} { error "eco: no branch of $source has room for a leaf" }

        set masters {}
        foreach net $leaves {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { lappend masters [[[$iterm getInst] getMaster] getName] }
            }
        }
        set counts [lmap candidate [lsort -unique $masters] { list [llength [lsearch -all -exact $masters $candidate]] $candidate }]
        set master [lindex [lsort -integer -index 0 -decreasing $counts] 0 1]
        if {![string match sg13g2_buf_* $master]} { error "eco: the leaves of $source have no buffer to copy" }

        set buffer_name eco_clock_leaf_$leaf_index
        set buffer [odb::dbInst_create $block [$db findMaster $master] $buffer_name]
        set leaf [odb::dbNet_create $block ${buffer_name}_net]
        [$buffer findITerm A] connect $branch
        [$buffer findITerm X] connect $leaf
        if {$distance > 150000} {
            set place [location_of $branch $center_x $center_y]
            foreach member $members { [find_inst [lindex $member 0]] setLocation {*}$place }
        } else {
            set place [list $center_x $center_y]
        }
        $buffer setLocation {*}$place
        $buffer setPlacementStatus PLACED
        lappend ::new_cells $buffer_name
        lappend ::clock_leaf_buffers $buffer_name
        touch $branch
        incr leaf_index
        puts [format "eco: leaf buffer %s (%s) on branch %s, %.1f um from its flops" $buffer_name $master [$branch getName] [expr {$distance / 1000.0}]]
    }
    foreach member $members {
        lassign $member name pin
        [[find_inst $name] findITerm $pin] connect $leaf
        puts [format "eco: %s clocked from leaf %s, now %d sinks" $name [$leaf getName] [sinks $leaf]]
    }
    touch $leaf
}

# scan
# Each new flop goes into the chain ahead of the nearest chain flop of its clock, so no chain end moves.
proc chain_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        if {[string match spare_* $name] || [lsearch -exact $::new_flops $name] >= 0} continue
        # synchronizer stages keep their scan neighbours
        if {[string match *stage1* $name] || [string match *stage2* $name] || [string match *sync* $name]} continue
        lappend flops $inst
    }
    return $flops
}

proc clock_root {net} {
    while {$net ne "NULL"} {
        foreach term [$net getBTerms] { return [$term getName] }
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

# The scan enable comes from the nearest branch of its buffer tree that has room.
set existing [chain_flops]
foreach name $::new_flops {
    set flop [find_inst $name]
    set domain [clock_root [[$flop findITerm CLK] getNet]]
    set output [[$flop findITerm Q] getNet]
    if {$output eq "NULL" || [sinks $output] >= 8} { error "eco: the output of $name has no room for a scan load" }
    lassign [$flop getLocation] flop_x flop_y
    set candidates {}
    foreach other $existing {
        if {[clock_root [[$other findITerm CLK] getNet]] ne $domain} continue
        lassign [$other getLocation] x y
        lappend candidates [list $other [expr {abs($x - $flop_x) + abs($y - $flop_y)}]]
    }
    if {[llength $candidates] == 0} { error "eco: no chain flop on $domain for $name" }
    set candidates [lsort -real -index 1 $candidates]
    lassign [lindex $candidates 0] best best_distance

    set previous [[$best findITerm SCD] getNet]
    [$best findITerm SCD] disconnect
    [$flop findITerm SCD] connect $previous
    [$best findITerm SCD] connect $output
    touch $previous
    touch $output
    puts [format "eco: %s enters the %s chain ahead of %s, %.1f um away" $name $domain [$best getName] [expr {$best_distance / 1000.0}]]

    set enable ""
    foreach candidate $candidates {
        set net [[[lindex $candidate 0] findITerm SCE] getNet]
        if {[sinks $net] < 8} {
            set enable $net
            break
        }
    }
    if {$enable eq ""} { error "eco: no scan enable branch has room for $name" }
    [$flop findITerm SCE] connect $enable
    touch $enable
}

# spare cells for later metal-only changes
set decap_masters [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_decap_* $master]} { dict set decap_masters [$inst getName] [list $master {*}[$inst getLocation]] }
}
set ::eco_spare_cells {}
set ::eco_removed_decap {}
set ::new_decap {}
source flow/spares.tcl
foreach name $::eco_spare_cells {
    foreach iterm [[find_inst $name] getITerms] {
        if {![$iterm isSpecial]} { touch [$iterm getNet] }
    }
}

# legalize new and spare cells with every old cell locked
proc legalize {movable} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $movable [$inst getName]]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement
}

set movable [dict create]
foreach name [concat $::new_cells $::eco_spare_cells] { dict set movable $name 1 }
legalize $movable

# Decap under the spare clusters comes back as cells of the same size in the nearest free sites.
set decap_removed 0.0
set decap_index 0
set movable [dict create]
foreach name $::eco_removed_decap {
    lassign [dict get $decap_masters $name] master x y
    lappend ::removed_cells "$name $master"
    set decap_removed [expr {$decap_removed + [dict get {sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179} $master]}]
    set decap [odb::dbInst_create $block [$db findMaster $master] eco_decap_$decap_index]
    $decap setLocation $x $y
    $decap setPlacementStatus PLACED
    lappend ::new_decap eco_decap_$decap_index
    dict set movable eco_decap_$decap_index 1
    incr decap_index
}
if {[dict size $movable] > 0} { legalize $movable }

global_connect

# the changed nets lose their wires and go to the router
set route_list [open $::env(RESULTS_DIR)/eco_nets.txt w]
foreach name [lsort [dict keys $::changed_nets]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts $route_list $name
}
close $route_list

set record [open $::env(RESULTS_DIR)/eco_cells.txt w]
foreach name $::new_cells { puts $record "added [[[find_inst $name] getMaster] getName] $name" }
foreach name $::eco_spare_cells { puts $record "spare [[[find_inst $name] getMaster] getName] $name" }
foreach name $::new_decap { puts $record "decap [[[find_inst $name] getMaster] getName] $name" }
foreach entry $::removed_cells { puts $record "removed [lindex $entry 1] [lindex $entry 0]" }
close $record
puts "eco: [dict size $::changed_nets] nets to route, [llength $::eco_removed_decap] decap cells of [format %.3f $decap_removed] pF moved aside for the spares"

save_stage 1_eco_logic
