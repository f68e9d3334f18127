source scripts/power_setup.tcl
set corner [sta::cmd_corner]

proc activity_line {pin} {
    lassign [get_property $pin activity] density duty origin
    set net [get_nets -quiet -of_objects $pin]
    set net_name [expr {$net in {"" NULL} ? "-" : [get_full_name $net]}]
    return "[get_full_name $pin]\t[get_property $pin direction]\t$net_name\t$density\t$duty\t$origin"
}

# power and pins of every cell
set cells {}
foreach cell [get_cells *] {
    if {![string match sg13g2_fill* [get_property $cell ref_name]]} { lappend cells $cell }
}
set power_file [open $::env(OUTPUT).instances w]
set pin_file [open $::env(OUTPUT).pins w]
foreach cell $cells {
    lassign [sta::instance_power $cell $corner] internal switching leakage
    puts $power_file "[get_full_name $cell]\t[get_property $cell ref_name]\t$internal\t$switching\t$leakage"
    foreach pin [get_pins -of_objects $cell] {
        puts $pin_file [activity_line $pin]
    }
}
close $power_file
foreach port [get_ports *] {
    puts $pin_file [activity_line $port]
}
close $pin_file

# Flop power with data activity removed leaves the part due to clock edges. Each data pin keeps its
# duty to 0.01, so that state-dependent tables still pick about the same states.
set flops {}
foreach cell $cells {
    if {[string match sg13g2_*df* [get_property $cell ref_name]]} { lappend flops $cell }
}
set by_duty [dict create]
foreach flop $flops {
    foreach pin [get_pins -of_objects $flop] {
        if {[lindex [split [get_full_name $pin] /] end] eq "CLK"} continue
        set duty [format %.2f [lindex [get_property $pin activity] 1]]
        dict lappend by_duty $duty $pin
    }
}
dict for {duty pins} $by_duty {
    set_power_activity -pins $pins -density 0 -duty $duty
}
set clock_file [open $::env(OUTPUT).clock_edges w]
foreach flop $flops {
    lassign [sta::instance_power $flop $corner] internal switching leakage
    puts $clock_file "[get_full_name $flop]\t$internal\t$switching\t$leakage"
}
close $clock_file
