source flow/setup.tcl
load_stage 3_macros

set block [ord::get_db_block]
# Every pin stands where release 1.2 has it, so that the block drops into the chip in its place. The
# shapes come from 1.2's released abstract: the first rectangle of each signal pin, on its layer. The
# supply pins are the grid's.
set released releases/1.2/rbw_filter.lef
set stream [open $released]
set pin ""
set placed 0
foreach line [split [read $stream] \n] {
    set words [string map {";" ""} [string trim $line]]
    switch -- [lindex $words 0] {
        PIN { set pin [lindex $words 1]; set layer "" }
        USE { if {[lindex $words 1] in {POWER GROUND}} { set pin "" } }
        LAYER { if {$pin ne ""} { set layer [lindex $words 1] } }
        RECT {
            if {$pin eq "" || $layer eq ""} continue
            lassign [lrange $words 1 4] x0 y0 x1 y1
            place_pin -pin_name $pin -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
                -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
            incr placed
            set pin ""
        }
        END { if {[lindex $words 1] eq $pin} { set pin "" } }
    }
}
close $stream

set ports [llength [$block getBTerms]]
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} { incr ports -1 }
}
if {$placed != $ports} { error "pins: $placed pins placed from $released for $ports signal ports" }
puts "pins: $placed pins placed as in $released"

save_stage 4_pins
