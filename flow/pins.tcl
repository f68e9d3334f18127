source flow/setup.tcl
load_stage 3_macros

set block [ord::get_db_block]
set die [$block getDieArea]
set half_width [expr {[ord::dbu_to_microns [$die xMax]] / 2.0}]
set half_height [expr {[ord::dbu_to_microns [$die yMax]] / 2.0}]
proc sram_box {owner} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [lindex [split [$inst getName] ./] 0] eq $owner} {
            set box [$inst getBBox]
            return [lmap side [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $side }]
        }
    }
    error "pins: no memory under $owner"
}
set halo 10.0
set channel 40.0

# Input stream on the notch's south edge, beside the inner corner, four tracks apart. The router takes the
# notch for an obstruction, so each pin stands one Metal2 spacing inside the edge, and the abstract leaves
# that gap open to the parent. The notch edge need not fall on a boundary of the global router's 7.2 um
# cells, so each pin reaches a whole cell into the die, or the router finds it in the blocked cell above.
set pin_length 7.2
set pin_gap [ord::dbu_to_microns [[[ord::get_db_tech] findLayer Metal2] getSpacing]]
set x [expr {$half_width + 20.16}]
set data [lsort -dictionary [lmap port [get_ports s_axis_tdata*] { get_full_name $port }]]
foreach name [concat s_axis_tvalid s_axis_tuser $data] {
    place_pin -pin_name $name -layer Metal2 -location [list $x [expr {$half_height - $pin_gap - $pin_length / 2.0}]] \
        -pin_size [list 0.2 $pin_length]
    set x [expr {$x + 1.92}]
}

# output stream on the west edge, between the output buffer's channel and the west column
set bottom [expr {[lindex [sram_box u_ob] 3] + $channel}]
set top [expr {[lindex [sram_box u_wb2] 1] - $halo}]
set_io_pin_constraint -region left:$bottom-$top -pin_names [get_ports {m_axis_*}]

# register port, clocks, resets and scan on the south edge, between the output buffer and the sample buffers
set left [expr {[lindex [sram_box u_ob] 2] + $halo}]
set right [expr {[lindex [sram_box u_pp0] 0] - $halo}]
set_io_pin_constraint -region bottom:$left-$right \
    -pin_names [get_ports {reg_* clk cfg_clk rst_n cfg_rst_n scan_en test_mode scan_in* scan_out*}]

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

save_stage 4_pins
