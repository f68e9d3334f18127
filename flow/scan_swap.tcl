source flow/setup.tcl
load_stage 1_floorplan

# Every flop becomes sg13g2_sdfrbpq_1 under its own name. The scan data pin stays open until the
# chains are stitched after global placement, and the scan enable joins scan_en at once.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_master [$db findMaster sg13g2_sdfrbpq_1]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_dfrbpq_* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D RESET_B Q} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops"
foreach inst [$block getInsts] {
    if {[string match sg13g2_dfrbp* [[$inst getMaster] getName]]} { error "scan swap: [$inst getName] is no scan flop" }
}

save_stage 2_scan_swap
