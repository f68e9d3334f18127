set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# reach of a spare NOR2 of size 1 at the slow corner, for 0.5 ns of cell and wire delay
set reach [ord::microns_to_dbu 140]
set window_half [ord::microns_to_dbu 16]
set tie_fanout 8
set cluster {nand sg13g2_nand2_1 2 nor sg13g2_nor2_1 2 inv sg13g2_inv_1 2 mux sg13g2_mux2_1 1 flop sg13g2_sdfrbpq_1 1}

# The grid of clusters goes in ahead of global placement, as fixed cells that the placer flows round,
# and the clusters at the register map once the placement is legal (spare_part grid or register).
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$::spare_part eq "grid" && [string match spare_* [$inst getName]]} { error "spares: the database already holds spare cells" }
    if {[$master getType] eq "CORE_SPACER" && ![string match *decap* [$master getName]]} {
        error "spares: filler [$inst getName] is still placed"
    }
}

# parts of an interval list not covered by one span
proc subtract {intervals low high} {
    set result {}
    foreach interval $intervals {
        lassign $interval start end
        if {$high <= $start || $low >= $end} {
            lappend result $interval
            continue
        }
        if {$low > $start} { lappend result [list $start $low] }
        if {$high < $end} { lappend result [list $high $end] }
    }
    return $result
}

# obstacles: macros with their halos and the hard blockages
set obstacles {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lassign {0 0 0 0} left bottom right top
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        lassign [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] left bottom right top
    }
    lappend obstacles [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
        [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The notch is the corner of the die box that the outline leaves out, bounded by the outline's inner vertex.
set die [$block getDieArea]
set outline [[$block getDieAreaPolygon] getPoints]
set die_x [list [$die xMin] [$die xMax]]
set die_y [list [$die yMin] [$die yMax]]
foreach point $outline {
    lassign $point x y
    if {$x in $die_x || $y in $die_y} continue
    foreach corner_x $die_x {
        foreach corner_y $die_y {
            if {[list $corner_x $corner_y] in $outline} continue
            lappend obstacles [list [expr {min($x, $corner_x)}] [expr {min($y, $corner_y)}] \
                [expr {max($x, $corner_x)}] [expr {max($y, $corner_y)}]]
        }
    }
}

# cell area: the rows less the obstacles
set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set free [list [list [$box xMin] [$box xMax]]]
    foreach obstacle $obstacles {
        lassign $obstacle x0 obstacle_y0 x1 obstacle_y1
        if {$obstacle_y0 < $y1 && $obstacle_y1 > $y0} { set free [subtract $free $x0 $x1] }
    }
    foreach interval $free {
        lappend segments [list {*}$interval $y0 $y1 [$row getOrient] [[$row getSite] getWidth] [$box xMin]]
    }
}
set row_height [expr {[lindex $segments 0 3] - [lindex $segments 0 2]}]

# cells that stay, and the decap cells that a cluster may take, by row
set fixed {}
set decaps {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set entry [list [$box xMin] [$box xMax] $inst]
    if {[string match *decap* [$master getName]]} {
        dict lappend decaps [$box yMin] $entry
    } else {
        dict lappend fixed [$box yMin] $entry
    }
}

# Free stretches of a row on the site grid, once with the decap cells counted as free (gaps) and once
# as taken (open_gaps).
proc find_gaps {bottom} {
    set taken {}
    set decap {}
    if {[dict exists $::fixed $bottom]} { set taken [dict get $::fixed $bottom] }
    if {[dict exists $::decaps $bottom]} { set decap [dict get $::decaps $bottom] }
    dict set ::gaps $bottom [row_gaps $bottom $taken]
    dict set ::open_gaps $bottom [row_gaps $bottom [concat $taken $decap]]
}

proc row_gaps {bottom taken} {
    set taken [lsort -integer -index 0 $taken]
    set gaps {}
    foreach segment [dict get $::segments_by_row $bottom] {
        lassign $segment start end bottom top orient site origin
        set position $start
        foreach entry [concat $taken [list [list $end $end]]] {
            lassign $entry left right
            if {$right <= $start || $left > $end} continue
            set left [expr {min($left, $end)}]
            set gap_start [expr {$origin + ($position - $origin + $site - 1) / $site * $site}]
            set gap_end [expr {$origin + ($left - $origin) / $site * $site}]
            if {$gap_end > $gap_start} { lappend gaps [list $gap_start $gap_end $bottom $orient $site $origin] }
            set position [expr {max($position, $right)}]
        }
    }
    return $gaps
}

# The reach counts every row as the database has it, halos included, as the reach check does.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}

set segments_by_row {}
foreach segment $segments { dict lappend segments_by_row [lindex $segment 2] $segment }
set row_bottoms [lsort -integer [dict keys $segments_by_row]]
set gaps {}
set open_gaps {}
foreach bottom $row_bottoms { find_gaps $bottom }

# free stretches inside a window, from gaps or open_gaps
proc window_space {x0 x1 y0 y1 kind} {
    set space {}
    foreach bottom $::row_bottoms {
        if {$bottom < $y0 || $bottom + $::row_height > $y1} continue
        foreach gap [dict get [set ::$kind] $bottom] {
            lassign $gap start end bottom orient site origin
            if {$end <= $x0 || $start >= $x1} continue
            set start [expr {$origin + (max($start, $x0) - $origin + $site - 1) / $site * $site}]
            set end [expr {$origin + (min($end, $x1) - $origin) / $site * $site}]
            if {$end > $start} { lappend space [list $start $end $bottom $orient $site $origin] }
        }
    }
    return $space
}

# stretches left once a cell takes part of a row
proc take {space left width bottom} {
    set result {}
    foreach stretch $space {
        lassign $stretch start end row_bottom
        if {$row_bottom != $bottom || $left + $width <= $start || $left >= $end} {
            lappend result $stretch
            continue
        }
        if {$left > $start} { lappend result [lreplace $stretch 1 1 $left] }
        if {$left + $width < $end} { lappend result [lreplace $stretch 0 0 [expr {$left + $width}]] }
    }
    return $result
}

# Cell by cell, widest first, each in the stretch that puts it nearest the centre, in free space where
# the window has some and on decap cells otherwise.
proc pack {open_space space widths x y} {
    set places {}
    foreach width $widths {
        set best {}
        foreach stretches [list $open_space $space] {
            foreach stretch $stretches {
                lassign $stretch start end bottom orient site origin
                if {$end - $start < $width} continue
                set left [expr {$origin + round(double($x - $width / 2 - $origin) / $site) * $site}]
                set left [expr {min(max($left, $start), $end - $width)}]
                set distance [expr {abs($left + $width / 2 - $x) + abs($bottom + $::row_height / 2 - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $left $bottom $orient] }
            }
            if {$best ne ""} break
        }
        if {$best eq ""} { return {} }
        lassign $best distance left bottom orient
        lappend places [list $left $bottom $orient $width]
        set open_space [take $open_space $left $width $bottom]
        set space [take $space $left $width $bottom]
    }
    return $places
}

# members of a cluster and the ties that their inputs need, widest first
set members {}
set low_pins 0
set high_pins 0
foreach {kind name count} $cluster {
    set master [$db findMaster $name]
    for {set n 0} {$n < $count} {incr n} { lappend members [list $kind$n $master [$master getWidth]] }
    foreach terminal [$master getMTerms] {
        if {[$terminal getIoType] ne "INPUT" || [$terminal getSigType] ni {SIGNAL CLOCK}} continue
        if {[string match *SET_B [$terminal getName]]} {
            incr high_pins $count
        } else {
            incr low_pins $count
        }
    }
}
set low_ties [expr {($low_pins + $tie_fanout - 1) / $tie_fanout}]
set high_ties [expr {($high_pins + $tie_fanout - 1) / $tie_fanout}]
foreach {kind count} [list tielo $low_ties tiehi $high_ties] {
    set master [$db findMaster sg13g2_$kind]
    for {set n 0} {$n < $count} {incr n} { lappend members [list $kind$n $master [$master getWidth]] }
}
set members [lsort -integer -decreasing -index 2 $members]
set widths [lmap member $members { lindex $member 2 }]

# A cluster is centred on the stretch nearest its grid point that takes its widest cell, once decap
# cells are out. Its window grows until every cell fits, in free stretches where it can and on decap
# cells where it must.
proc plan_cluster {x y} {
    set widest [lindex $::widths 0]
    set best {}
    foreach bottom $::row_bottoms {
        set middle [expr {$bottom + $::row_height / 2}]
        if {$best ne "" && abs($middle - $y) >= [lindex $best 0]} continue
        foreach gap [dict get $::gaps $bottom] {
            lassign $gap start end
            if {$end - $start < $widest} continue
            set centre [expr {min(max($x, $start + $widest / 2), $end - $widest / 2)}]
            set distance [expr {abs($centre - $x) + abs($middle - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $centre $middle] }
        }
    }
    if {$best eq ""} { return {} }
    lassign $best distance x y
    set half $::window_half
    for {set rows 1} {$rows <= 4} {incr rows} {
        set window [list [expr {$x - $half}] [expr {$y - $::row_height / 2 - $rows * $::row_height}] \
            [expr {$x + $half}] [expr {$y + $::row_height / 2 + $rows * $::row_height}]]
        lassign $window x0 y0 x1 y1
        set places [pack [window_space $x0 $x1 $y0 $y1 open_gaps] [window_space $x0 $x1 $y0 $y1 gaps] $::widths $x $y]
        if {[llength $places] > 0} { return [list $window $places] }
        set half [expr {$half + $::window_half / 2}]
    }
    return {}
}

# Grid points of one pitch, centred on the core. A point on a macro, a channel or the notch takes the
# nearest row within half a pitch, or is dropped.
proc plan {pitch} {
    set core [$::block getCoreArea]
    set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
    set rows [expr {int(ceil(double([$core dy]) / $pitch))}]
    set x_start [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
    set y_start [expr {[$core yMin] + ([$core dy] - ($rows - 1) * $pitch) / 2}]
    set clusters {}
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set x [expr {$x_start + $column * $pitch}]
            set y [expr {$y_start + $row * $pitch}]
            set nearest {}
            foreach segment $::segments {
                lassign $segment x0 x1 y0 y1
                set near_x [expr {min(max($x, $x0), $x1)}]
                set near_y [expr {min(max($y, $y0), $y1)}]
                set distance [expr {abs($near_x - $x) + abs($near_y - $y)}]
                if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $near_x $near_y] }
            }
            lassign $nearest distance x y
            if {$distance > $pitch / 2} continue
            set cluster [plan_cluster $x $y]
            if {[llength $cluster] == 0} continue
            lappend clusters [list $column $row {*}$cluster]
        }
    }
    return $clusters
}

# Farthest Manhattan distance from the cell area to the nearest point, taken along both edges of
# every row. Along an edge the distance is min(x + A, B - x), with A the least (dy - px) of the points
# to the left and B the least (dy + px) of those to the right, so each stretch between points has its
# maximum in closed form.
proc farthest {points} {
    set points [lsort -integer -index 0 $points]
    set infinite [expr {1 << 60}]
    set worst [list 0 0 0]
    foreach segment $::rows {
        lassign $segment a b y0 y1
        foreach y [list $y0 $y1] {
            # Points farther off in y than the reach cannot be nearest where the distance is within it.
            set near {}
            foreach point $points {
                if {abs([lindex $point 1] - $y) <= $::reach} { lappend near $point }
            }
            set count [llength $near]
            set left {}
            set least $infinite
            foreach point $near {
                lassign $point px py
                set least [expr {min($least, abs($py - $y) - $px)}]
                lappend left $least
            }
            set right {}
            set least $infinite
            foreach point [lreverse $near] {
                lassign $point px py
                set least [expr {min($least, abs($py - $y) + $px)}]
                lappend right $least
            }
            set right [lreverse $right]
            set cuts [list $a]
            foreach point $near {
                set px [lindex $point 0]
                if {$px > $a && $px < $b} { lappend cuts $px }
            }
            lappend cuts $b
            set below 0
            set above 0
            for {set k 1} {$k < [llength $cuts]} {incr k} {
                set p [lindex $cuts [expr {$k - 1}]]
                set q [lindex $cuts $k]
                while {$below < $count && [lindex $near $below 0] <= $p} { incr below }
                while {$above < $count && [lindex $near $above 0] < $q} { incr above }
                set A [expr {$below > 0 ? [lindex $left [expr {$below - 1}]] : $infinite}]
                set B [expr {$above < $count ? [lindex $right $above] : $infinite}]
                set x [expr {min(max(($B - $A) / 2.0, $p), $q)}]
                set distance [expr {min($x + $A, $B - $x)}]
                if {$distance > [lindex $worst 0]} { set worst [list $distance $x $y] }
            }
        }
    }
    return $worst
}

# the farthest of the cell area from a spare of each kind, with cell centres given as {name x y}
proc coverage {cells} {
    set worst [list 0 0 0 none]
    foreach {kind name count} $::cluster {
        set points {}
        foreach cell $cells {
            lassign $cell cell_name x y
            if {[regexp "(^|_)$kind\[0-9\]+\$" $cell_name]} { lappend points [list $x $y] }
        }
        set far [farthest $points]
        if {[lindex $far 0] > [lindex $worst 0]} { set worst [list {*}$far $kind] }
    }
    return $worst
}

proc planned_cells {clusters} {
    set cells {}
    foreach cluster $clusters {
        lassign $cluster column row window places
        foreach member $::members place $places {
            lassign $place left bottom orient width
            lappend cells [list [lindex $member 0] [expr {$left + $width / 2}] [expr {$bottom + $::row_height / 2}]]
        }
    }
    return $cells
}

# Each cluster is planned again on what is free, because windows of neighbouring clusters may
# overlap, and the decap cells under its cells go.
set ::eco_removed_decap {}
set ::eco_removed_decap_masters {}
set ::eco_spare_cells {}
proc place_cluster {prefix x y} {
    global decaps fixed members low_ties high_ties block row_bottoms
    lassign [plan_cluster $x $y] window places
    if {[llength $places] == 0} { error "spares: no room left for $prefix" }
    foreach place $places {
        lassign $place left bottom orient width
        if {![dict exists $decaps $bottom]} continue
        set kept {}
        foreach entry [dict get $decaps $bottom] {
            lassign $entry start end inst
            if {$end <= $left || $start >= $left + $width} {
                lappend kept $entry
                continue
            }
            dict incr ::eco_removed_decap_masters [[$inst getMaster] getName]
            lappend ::eco_removed_decap [$inst getName]
            odb::dbInst_destroy $inst
        }
        dict set decaps $bottom $kept
    }

    # cells and their tie nets, each tie with at most tie_fanout pins
    set low_nets {}
    set high_nets {}
    for {set n 0} {$n < $low_ties} {incr n} { lappend low_nets [odb::dbNet_create $block ${prefix}_low$n] }
    for {set n 0} {$n < $high_ties} {incr n} { lappend high_nets [odb::dbNet_create $block ${prefix}_high$n] }
    set low_count 0
    set high_count 0
    foreach member $members place $places {
        lassign $member suffix master
        lassign $place left bottom orient width
        set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
        $inst setOrient $orient
        $inst setLocation $left $bottom
        $inst setPlacementStatus PLACED
        lappend ::eco_spare_cells [$inst getName]
        dict lappend fixed $bottom [list $left [expr {$left + $width}] $inst]
        foreach iterm [$inst getITerms] {
            set terminal [$iterm getMTerm]
            if {[$terminal getSigType] in {POWER GROUND}} continue
            if {[regexp {^tie(lo|hi)([0-9]+)$} $suffix -> level index]} {
                $iterm connect [lindex [expr {$level eq "lo" ? $low_nets : $high_nets}] $index]
            } elseif {[$terminal getIoType] eq "OUTPUT"} {
                continue
            } elseif {[string match *SET_B [$terminal getName]]} {
                $iterm connect [lindex $high_nets [expr {$high_count % $high_ties}]]
                incr high_count
            } else {
                $iterm connect [lindex $low_nets [expr {$low_count % $low_ties}]]
                incr low_count
            }
        }
        $inst setDoNotTouch 1
    }
    lassign $window x0 y0 x1 y1
    foreach bottom $row_bottoms {
        if {$bottom >= $y0 && $bottom < $y1} { find_gaps $bottom }
    }
}

if {$::spare_part eq "grid"} {
    # Pitch: the largest, in steps of 1 um from the reach down, at which a spare of every kind lies within
    # the reach of every point of the cell area. A full grid can reach no farther than its pitch.
    set step [ord::microns_to_dbu 1]
    set pitch [expr {$reach / $step * $step}]
    while 1 {
        set clusters [plan $pitch]
        set worst [coverage [planned_cells $clusters]]
        if {[lindex $worst 0] <= $reach} break
        # A row that no grid point comes near in y at half the reach is out of reach at any pitch.
        if {[lindex $worst 0] >= 1 << 59 && $pitch < $reach / 2} {
            error "spares: the rows at [ord::dbu_to_microns [lindex $worst 1]], [ord::dbu_to_microns [lindex $worst 2]] um lie beyond the reach of every grid point"
        }
        set pitch [expr {$pitch - $step}]
        if {$pitch < $step} { error "spares: no pitch brings the cell area within reach of every kind of spare" }
    }

    foreach planned $clusters {
        lassign $planned column row window
        lassign $window x0 y0 x1 y1
        place_cluster spare_${column}_${row} [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    }
    foreach name $::eco_spare_cells { [$block findInst $name] setPlacementStatus FIRM }
}

if {$::spare_part eq "register"} {
    # A change to the register map joins a bit's read select to the held address's decoder (release 1.2
    # found no cluster within reach of both). Each bit that no cluster serves within the margin gets one
    # halfway between its select and the nearest decoder cell.
    proc centre {inst} {
        set box [$inst getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }

    proc distance {a b} {
        return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
    }

    # cells that read a net, through any buffers that repair put on it
    proc readers {net} {
        set found {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend found {*}[readers [[$inst findITerm X] getNet]]
            } else {
                lappend found $inst
            }
        }
        return $found
    }

    set selects {}
    set decoder {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string first {u_reg_file.bus_read_data\[} $name] == 0 && [$inst findITerm D] ne "NULL"} {
            foreach iterm [[[$inst findITerm D] getNet] getITerms] {
                if {[$iterm isOutputSignal]} { lappend selects [centre [$iterm getInst]] }
            }
        }
        if {[string first {u_reg_bridge.bus_address\[} $name] == 0 && [$inst findITerm Q] ne "NULL"} {
            foreach reader [readers [[$inst findITerm Q] getNet]] { lappend decoder [centre $reader] }
        }
    }
    if {[llength $selects] != 32 || [llength $decoder] == 0} { error "spares: read selects or address decoder not found" }

    # the centre of each cluster on the grid
    set site_margin [ord::microns_to_dbu 110]
    set cluster_points {}
    foreach inst [$block getInsts] {
        if {[regexp {^(spare_[0-9]+_[0-9]+)_} [$inst getName] -> prefix]} { dict lappend cluster_points $prefix [centre $inst] }
    }
    set sites {}
    dict for {prefix points} $cluster_points {
        set x [tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]]
        set y [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]]
        lappend sites [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
    set added 0
    foreach select $selects {
        set nearest [lindex [lsort -integer -index 0 [lmap cell $decoder { list [distance $cell $select] {*}$cell }]] 0]
        set served 0
        foreach site $sites {
            set to_decoder [tcl::mathfunc::min {*}[lmap cell $decoder { distance $cell $site }]]
            if {[distance $site $select] <= $site_margin && $to_decoder <= $site_margin} { set served 1; break }
        }
        if {$served} continue
        set site [list [expr {([lindex $select 0] + [lindex $nearest 1]) / 2}] [expr {([lindex $select 1] + [lindex $nearest 2]) / 2}]]
        place_cluster spare_register_$added {*}$site
        foreach name [lrange $::eco_spare_cells end-[expr {[llength $members] - 1}] end] { [$block findInst $name] setPlacementStatus FIRM }
        lappend sites $site
        incr added
    }
}
global_connect

# the placed cells against the reach
set cells {}
set area 0.0
set masters {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    set box [$inst getBBox]
    lappend cells [list $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set master [$inst getMaster]
    dict incr masters [$master getName]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
lassign [coverage $cells] distance far_x far_y kind
if {$distance > $reach} { error "spares: part of the cell area is out of reach of a spare $kind" }

if {$::spare_part eq "grid"} {
    puts [format "spares: %d clusters on a pitch of %.0f um" [llength $clusters] [expr {$pitch / double($dbu)}]]
} else {
    puts "spares: $added clusters at the register map"
}
puts [format "spares: %d cells, %.1f um2" [llength $cells] $area]
foreach master [lsort [dict keys $masters]] {
    puts [format "spares: %5d %s" [dict get $masters $master] $master]
}
puts [format "spares: farthest point of the cell area %.1f um from a spare %s, at %.1f, %.1f um (reach %.0f um)" \
    [expr {$distance / double($dbu)}] $kind [expr {$far_x / double($dbu)}] [expr {$far_y / double($dbu)}] \
    [expr {$reach / double($dbu)}]]
puts "spares: [llength $::eco_removed_decap] decap cells removed under spare cells ($::eco_removed_decap_masters)"
