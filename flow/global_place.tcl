source flow/setup.tcl
load_stage 5_power_grid

# each constant pin gets its own tie cell beside it
repair_tie_fanout -separation 1.0 sg13g2_tielo/L_LO
repair_tie_fanout -separation 1.0 sg13g2_tiehi/L_HI

# spare clusters on a grid, fixed ahead of placement
set spare_part grid
source flow/spares.tcl

# A denser placement keeps the wires of the butterfly and its clock short: 0.70 took 2% off the
# workload's power against 0.60, at a setup slack still above 0.2 ns (run place-03).
# At 65% the south leg's lookup logic packed to 94% of what routing can fill, which left gcells over the
# global router's reserve, so the placer swells cells until demand is 0.9 of capacity (run place-04).
set_routing_layers -signal Metal2-Metal5
global_placement -timing_driven -routability_driven -density 0.70 -routability_target_rc_metric 0.9

# first cell of each SRAM output beside its pin
# Each read-data pin drives one cell, a flop or a buffer. Left where the placer puts it, the wire to it
# is part of the memory's own output load, which the SRAM power estimate counts, and part of the read
# path. The cell goes next to the pin, just outside the macro's halo, and the legalizer settles it.
set moved 0
foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach iterm [$macro getITerms] {
        if {![string match {[AB]_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set loads [lmap other [[$iterm getNet] getITerms] { expr {$other eq $iterm ? [continue] : $other} }]
        if {[llength $loads] != 1} continue
        set cell [[lindex $loads 0] getInst]
        if {[$cell getPlacementStatus] ne "PLACED"} continue
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set width [[$cell getMaster] getWidth]
        set height [[$cell getMaster] getHeight]
        set offset [expr {[ord::microns_to_dbu 10.0] + $height}]
        set gaps [list [expr {$x - [$box xMin]}] [expr {$y - [$box yMin]}] [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]]
        switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
            0 { set x [expr {[$box xMin] - $offset - $width}]; set y [expr {$y - $height / 2}] }
            1 { set x [expr {$x - $width / 2}]; set y [expr {[$box yMin] - $offset - $height}] }
            2 { set x [expr {[$box xMax] + $offset}]; set y [expr {$y - $height / 2}] }
            3 { set x [expr {$x - $width / 2}]; set y [expr {[$box yMax] + $offset}] }
        }
        $cell setLocation $x $y
        incr moved
    }
}
puts "sram outputs: $moved first cells placed beside their pins"

save_stage 6_global_place
