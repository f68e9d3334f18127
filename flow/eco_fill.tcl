source flow/setup.tcl
set ::clock_tree_built 1
load_stage 1_eco_logic

# new cells whose pins the held wires covered go to open sites
proc eco_move {name x y orient} {
    set inst [[ord::get_db_block] findInst $name]
    $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
# held nets that cover the pins of a cell with no open site nearby are routed again
proc eco_reroute {name} {
    set net [[ord::get_db_block] findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend ::rerouted [$net getName]
}

set ::rerouted {}
source $::env(ECO_MOVES)
check_placement
set changed [open $::env(RESULTS_DIR)/eco_nets.txt]
set names [split [string trim [read $changed]] \n]
close $changed
set route_list [open $::env(RESULTS_DIR)/eco_route_nets.txt w]
foreach name [lsort -unique [concat $names $::rerouted]] { puts $route_list $name }
close $route_list
puts "eco: [llength $::rerouted] held nets over blocked pins join the nets to route"

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# The final database is read from DEF, which lists the supply pins first. The database's own pin order
# goes with it, so that the abstract lists the pins as release 1.0's does.
set pin_order [open $::env(RESULTS_DIR)/eco_pin_order.txt w]
foreach term [[ord::get_db_block] getBTerms] { puts $pin_order [$term getName] }
close $pin_order

save_stage 2_eco_place
