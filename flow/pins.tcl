source flow/setup.tcl
load_stage 3_macros

set block [ord::get_db_block]
set die [$block getDieArea]

# The notch's inner corner, the outline's one vertex inside the die box.
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
        set inner_x [ord::dbu_to_microns $x]
        set inner_y [ord::dbu_to_microns $y]
    }
}

# Every signal pin keeps release 1.4's edge, layer, shape and order along its edge. The input stream
# pins face the downconverter, so each keeps 1.4's offset from the notch's inner corner. Each other
# stretch starts at its anchor and steps by its pitch, in 1.4's order (Floorplan, section Pins).
set released releases/1.4/rbw_filter.lef
set released_inner {991.68 619.92}
# edge: anchor of the first pin (x on the south edge, y on the west edge) and pitch, in um
set stretches {south {828.48 1.44} west {190.26 0.84}}

# the first rectangle of each signal pin, on its layer; the supply pins are the grid's
set stream [open $released]
set pin ""
set pins {}
foreach line [split [read $stream] \n] {
    set words [string map {";" ""} [string trim $line]]
    switch -- [lindex $words 0] {
        PIN { set pin [lindex $words 1]; set layer "" }
        USE { if {[lindex $words 1] in {POWER GROUND}} { set pin "" } }
        LAYER { if {$pin ne ""} { set layer [lindex $words 1] } }
        RECT {
            if {$pin eq "" || $layer eq ""} continue
            lassign [lrange $words 1 4] left bottom right top
            dict set pins $pin [list $layer $left $bottom $right $top]
            set pin ""
        }
        END { if {[lindex $words 1] eq $pin} { set pin "" } }
    }
}
close $stream

# each pin's edge in 1.4
lassign $released_inner old_x old_y
set edges {south {} west {} notch {}}
dict for {pin shape} $pins {
    lassign $shape layer left bottom right top
    if {$bottom == 0} {
        dict lappend edges south [list $left $pin]
    } elseif {$left == 0} {
        dict lappend edges west [list $bottom $pin]
    } elseif {$left >= $old_x && abs($top - $old_y) < 1.0} {
        dict lappend edges notch [list $left $pin]
    } else {
        error "pins: $pin of $released is on no edge of this plan"
    }
}

proc place {pin layer center size} {
    place_pin -pin_name $pin -layer $layer -location $center -pin_size $size
}

set placed 0
# input stream: 1.4's shapes moved with the inner corner
set dx [expr {$inner_x - $old_x}]
set dy [expr {$inner_y - $old_y}]
foreach entry [dict get $edges notch] {
    set pin [lindex $entry 1]
    lassign [dict get $pins $pin] layer left bottom right top
    place $pin $layer [list [expr {($left + $right) / 2.0 + $dx}] [expr {($bottom + $top) / 2.0 + $dy}]] \
        [list [expr {$right - $left}] [expr {$top - $bottom}]]
    incr placed
}
# the other stretches: anchor and pitch, in 1.4's order
foreach edge {south west} {
    lassign [dict get $stretches $edge] anchor pitch
    set index 0
    foreach entry [lsort -real -index 0 [dict get $edges $edge]] {
        set pin [lindex $entry 1]
        lassign [dict get $pins $pin] layer left bottom right top
        set width [expr {$right - $left}]
        set height [expr {$top - $bottom}]
        set along [expr {$anchor + $index * $pitch}]
        if {$edge eq "south"} {
            place $pin $layer [list $along [expr {$height / 2.0}]] [list $width $height]
        } else {
            place $pin $layer [list [expr {$width / 2.0}] $along] [list $width $height]
        }
        incr index
        incr placed
    }
    puts [format "pins: %d on the %s edge from %.2f um at a pitch of %.2f um" $index $edge $anchor $pitch]
}

set ports [llength [$block getBTerms]]
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} { incr ports -1 }
}
if {$placed != $ports} { error "pins: $placed pins placed from $released for $ports signal ports" }
puts "pins: $placed pins placed, the input stream's moved by [format {%.2f %.2f} $dx $dy] um with the inner corner"

save_stage 4_pins
