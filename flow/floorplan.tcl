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
# The box is 1.6 wide by 1 high and loses its northeast quarter, so the L core of height h with
# margins mx and my has 1.2 h^2 - 2 (1.6 my + mx) h + 4 mx my um2, which the cells and macros fill to 53%.
set utilization 0.53
set margin_x 9.6
set margin_y 7.56
set core_need [expr {($cell_area + $macro_area) / $utilization}]
set b [expr {-2.0 * (1.6 * $margin_y + $margin_x)}]
set c [expr {4.0 * $margin_x * $margin_y - $core_need}]
set height [expr {(-$b + sqrt($b * $b - 4.0 * 1.2 * $c)) / (2.0 * 1.2)}]

# The west column's two banks, the output buffer with its channel and a strip for stream_out
# below them set the least height.
set least_height 1202.04
if {$height < $least_height} {
    puts "outline: [format %.0f $height] um would leave the macros no room, so the least height stands"
    set height $least_height
}
set height [expr {7.56 * ceil($height / 7.56)}]
set half_width [expr {0.48 * round(0.8 * $height / 0.48)}]
set width [expr {2.0 * $half_width}]
set half_height [expr {$height / 2.0}]
puts [format "outline: cells %.0f um2, macros %.0f um2, box %.2f x %.2f um" $cell_area $macro_area $width $height]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $width 0 $width $half_height $half_width $half_height $half_width $height 0 $height] \
    -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] $margin_y \
        [expr {$width - $margin_x}] [expr {$half_height - $margin_y}] \
        [expr {$half_width - $margin_x}] [expr {$half_height - $margin_y}] \
        [expr {$half_width - $margin_x}] [expr {$height - $margin_y}] $margin_x [expr {$height - $margin_y}]]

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
        [ord::microns_to_dbu [expr {$half_width + 0.5}]] [ord::microns_to_dbu [expr {$half_height + 0.5}]] \
        [ord::microns_to_dbu $width] [ord::microns_to_dbu $height]
}

save_stage 1_floorplan
