source flow/setup.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design rbw_filter
read_constraints

# the reset synchronizers' test-mode multiplexers stay one cell each, unsized
set_dont_touch [get_cells {u_rst_sync_clk.u_bypass u_rst_sync_cfg.u_bypass}]

# cell area after scan replacement
set db [ord::get_db]
set block [ord::get_db_block]
set scan_master [$db findMaster sg13g2_sdfrbpq_1]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / 1e6}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match sg13g2_dfrbp* [$master getName]]} {
        set cell_area [expr {$cell_area + $scan_area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# outline
# The notch is the downconverter's region, 991.68 x 619.92 um at the northeast corner of the box. The
# west leg's width and the south leg's height were fixed once, from the arrangement that the Floorplan
# chose (section Outline), and the chip places its neighbours against them.
set notch_width 991.68
set notch_height 619.92
set west_leg 861.60
set south_leg 521.64
set margin_x 9.6
set margin_y 7.56
set width [expr {$west_leg + $notch_width}]
set height [expr {$south_leg + $notch_height}]
set inner_x $west_leg
set inner_y $south_leg
set core_area [expr {($width - 2 * $margin_x) * ($height - 2 * $margin_y) - $notch_width * $notch_height}]
puts [format "outline: cells %.0f um2, macros %.0f um2, box %.2f x %.2f um (%.0f um2), L core %.0f um2, utilization %.2f%%" \
    $cell_area $macro_area $width $height [expr {$width * $height}] $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $width 0 $width $inner_y $inner_x $inner_y $inner_x $height 0 $height] \
    -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] $margin_y \
        [expr {$width - $margin_x}] [expr {$inner_y - $margin_y}] \
        [expr {$inner_x - $margin_x}] [expr {$inner_y - $margin_y}] \
        [expr {$inner_x - $margin_x}] [expr {$height - $margin_y}] $margin_x [expr {$height - $margin_y}]]

# tracks on the cell grid
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# The notch lies outside the die. Routing blockages on every layer keep wires out of it, and stand
# half a micron off its edges so that the input stream pins on its south edge keep their spacing.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    odb::dbObstruction_create $block [[$db getTech] findLayer $layer] \
        [ord::microns_to_dbu [expr {$inner_x + 0.5}]] [ord::microns_to_dbu [expr {$inner_y + 0.5}]] \
        [ord::microns_to_dbu $width] [ord::microns_to_dbu $height]
}

save_stage 1_floorplan
