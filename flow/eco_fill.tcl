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
source $::env(ECO_MOVES)
check_placement

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

save_stage 2_eco_place
