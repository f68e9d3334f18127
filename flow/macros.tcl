source flow/setup.tcl
load_stage 2_scan_swap

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set x0 [ord::dbu_to_microns [$core xMin]]
set y0 [ord::dbu_to_microns [$core yMin]]
set x1 [ord::dbu_to_microns [$core xMax]]
set y1 [ord::dbu_to_microns [$core yMax]]
# the notch's inner corner is the outline's one vertex inside the die box
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
        set inner_x [ord::dbu_to_microns $x]
        set inner_y [ord::dbu_to_microns $y]
    }
}
# core edges at the notch
set notch_x [expr {$inner_x - $x0}]
set notch_y [expr {$inner_y - $y0}]

# memories by wrapper instance
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set srams [lindex [split [$inst getName] ./] 0] $inst
    }
}
foreach owner {u_pp0 u_pp1 u_wb0 u_wb1 u_wb2 u_wb3 u_kb u_ob} {
    if {![dict exists $srams $owner]} { error "macros: no memory under $owner" }
}

proc master_size {inst} {
    set master [$inst getMaster]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

set halo 10.0
set channel 40.0
set bank_gap [expr {2 * $halo}]

proc place_sram {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# Working banks stand in two columns turned on their sides, each pin edge facing the engine between them.
lassign [master_size [dict get $srams u_wb0]] bank_length bank_width
set upper_y [expr {$y1 - $bank_length}]
set lower_y [expr {$upper_y - $bank_gap - $bank_length}]
set east_x [expr {$notch_x - $bank_width}]
place_sram [dict get $srams u_wb0] $x0 $upper_y R90
place_sram [dict get $srams u_wb2] $x0 $lower_y R90
place_sram [dict get $srams u_wb1] $east_x $upper_y R270
place_sram [dict get $srams u_wb3] $east_x $lower_y R270

# kernel bank on the north edge between the columns, pins south towards the engine
lassign [master_size [dict get $srams u_kb]] kernel_width kernel_height
set engine_x0 [expr {$x0 + $bank_width + $channel}]
set engine_x1 [expr {$east_x - $channel}]
set kernel_x [expr {0.48 * round((($engine_x0 + $engine_x1 - $kernel_width) / 2.0) / 0.48)}]
place_sram [dict get $srams u_kb] $kernel_x [expr {$y1 - $kernel_height}] R0

set sample_width [lindex [master_size [dict get $srams u_pp0]] 0]
lassign [master_size [dict get $srams u_ob]] output_width output_height
# Sample buffers in the southeast corner, and the output buffer west of them beyond the south edge's
# pin stretch, all pins north. The stretch takes the clock pins towards the middle of the L.
set south_stretch 180.0
place_sram [dict get $srams u_pp1] [expr {$x1 - $sample_width}] $y0 MX
place_sram [dict get $srams u_pp0] [expr {$x1 - 2 * $sample_width - $bank_gap}] $y0 MX
set output_x [expr {0.48 * floor(($x1 - 2 * $sample_width - $bank_gap - $south_stretch - $output_width) / 0.48)}]
place_sram [dict get $srams u_ob] $output_x $y0 MX

# keep-outs
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach inst [dict values $srams] {
    set box [$inst getBBox]
    set left [ord::dbu_to_microns [$box xMin]]
    set bottom [ord::dbu_to_microns [$box yMin]]
    set right [ord::dbu_to_microns [$box xMax]]
    set top [ord::dbu_to_microns [$box yMax]]
    switch [$inst getOrient] {
        R0 { set region [list $left [expr {$bottom - $channel}] $right $bottom] }
        MX { set region [list $left $top $right [expr {$top + $channel}]] }
        R90 { set region [list $right $bottom [expr {$right + $channel}] $top] }
        R270 { set region [list [expr {$left - $channel}] $bottom $left $top] }
    }
    create_blockage -region $region
}

save_stage 3_macros
