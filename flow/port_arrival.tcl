# registers at the data ports of an interface (s_axis, m_axis or reg), or of all of them
proc port_register_pins {{interface all}} {
    set ports {
        s_axis {{s_axis_tvalid s_axis_tdata[*] s_axis_tuser} {}}
        m_axis {{m_axis_tready} {m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tuser[*]}}
        reg {{reg_req reg_we reg_addr[*] reg_wdata[*]} {reg_ack reg_rdata[*]}}
    }
    set input_names {}
    set output_names {}
    dict for {name lists} $ports {
        if {$interface ne "all" && $interface ne $name} continue
        lappend input_names {*}[lindex $lists 0]
        lappend output_names {*}[lindex $lists 1]
    }
    if {![llength $input_names] && ![llength $output_names]} { error "port arrival: no interface $interface" }
    set clock_pins {}
    foreach pin [all_registers -clock_pins] {
        dict lappend clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
    }
    set at_port {}
    if {[llength $input_names]} {
        foreach pin [get_fanout -from [get_ports $input_names] -endpoints_only -flat] {
            if {[get_property $pin is_port]} continue
            set instance [get_full_name [get_cells -of_objects $pin]]
            if {![dict exists $clock_pins $instance]} continue
            foreach clock_pin [dict get $clock_pins $instance] {
                if {[llength [get_timing_edges -from $clock_pin -to $pin]]} { dict set at_port [get_full_name $clock_pin] 1 }
            }
        }
    }
    if {[llength $output_names]} {
        foreach pin [get_fanin -to [get_ports $output_names] -startpoints_only -flat] {
            if {![get_property $pin is_port]} { dict set at_port [get_full_name $pin] 1 }
        }
    }
    return [dict keys $at_port]
}

# mean, earliest and latest arrival of a clock at its port registers, max for the slow corner and min for the fast
proc port_arrival {clock pins extreme} {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {[get_full_name $pin] ni $pins} continue
        lappend arrivals [get_property $pin arrival_${extreme}_rise]
    }
    return [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
