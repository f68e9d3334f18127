source flow/setup.tcl
read_db $::env(VERSION_BASE)
set ::clock_tree_built 1
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set ::touched [dict create]
set ::used [dict create]
set ::sinks [dict create]
set ::spares {}
set ::tapped {}

# dont_touch is lifted on the planned spares only, and set again once they are connected
proc version_spares {names} {
    set ::spares $names
    foreach name $names { unset_dont_touch [get_cells $name] }
}

proc version_tapped {name} { lappend ::tapped $name }

proc version_sink {instance pin} { dict set ::sinks $instance/$pin 1 }

proc version_net {name} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} { error "version: net $name exists" }
    odb::dbNet_create [ord::get_db_block] $name
}

# Only the planned spares and read select pins may change, so that no other connection moves by mistake.
proc version_connect {instance pin net_name} {
    set block [ord::get_db_block]
    set inst [$block findInst $instance]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} { error "version: no instance $instance or net $net_name" }
    if {[lsearch -exact $::spares $instance] >= 0} {
        dict set ::used $instance 1
    } elseif {![dict exists $::sinks $instance/$pin]} {
        error "version: $instance/$pin is neither a planned spare nor a planned read select pin"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched $net_name 1
}

source $::env(VERSION_EDITS)
foreach name $::spares { set_dont_touch [get_cells $name] }
if {[lsort [dict keys $::used]] ne [lsort $::spares]} { error "version: the edits use other spares than the plan lists" }

# Nets whose pins moved lose their wires and are routed anew. Nets that only gained a pin keep their
# wires and get a branch, so their upper layers stay as they were.
set reroute {}
set branch {}
foreach name [lsort [dict keys $::touched]] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {[lsearch -exact $::tapped $name] >= 0} {
        if {$wire eq "NULL"} { error "version: tapped net $name has no wires" }
        lappend branch $name
        continue
    }
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend reroute $name
}
foreach name $::tapped {
    if {[lsearch -exact $branch $name] < 0} { error "version: tapped net $name was not changed" }
}

set file [open $::env(RESULTS_DIR)/version_route_nets.txt w]
puts $file [join $reroute \n]
close $file
set file [open $::env(RESULTS_DIR)/version_branch_nets.txt w]
puts $file [join $branch \n]
close $file
set file [open $::env(RESULTS_DIR)/used_spares.txt w]
puts $file "# spare cells that release 1.2 connects, written by the ECO stage"
puts $file [join [lsort $::spares] \n]
close $file
puts "version: [llength $::spares] spares used, [llength $reroute] nets to route anew, [llength $branch] nets to branch"

# The final database is read from DEF, which lists the supply pins first. The database's own pin order
# goes with it, so that the abstract lists the pins as the released ones do.
set file [open $::env(RESULTS_DIR)/version_pin_order.txt w]
foreach term [$block getBTerms] { puts $file [$term getName] }
close $file

save_stage 1_version_logic
write_verilog $::env(RESULTS_DIR)/1_version_logic.v
