# Register inputs whose hold slack at the fast scenes is below a margin

proc hold_endpoints {margin} {
    set found {}
    foreach pin [all_registers -data_pins] {
        set slack [get_property $pin slack_min]
        if {![string is double -strict $slack] || $slack >= $margin} {
            continue
        }
        set net [get_nets -of_objects $pin]
        lappend found [list [get_full_name $pin] $slack [expr {[llength $net] ? [get_full_name $net] : "-"}]]
    }
    return [lsort -real -index 1 $found]
}

proc write_hold_endpoints {file title margin} {
    set out [open $file w]
    puts $out "# $title: register inputs with hold slack below $margin ns, worst of the fast scenes"
    foreach item [hold_endpoints $margin] {
        lassign $item pin slack net
        puts $out [format "endpoint %s hold %.4f net %s" $pin $slack $net]
    }
    close $out
}

# Run alone on a routed database and its extracted parasitics
if {[info exists ::env(HOLD_OUT)]} {
    source [file join [file dirname [info script]] route_setup.tcl]
    load_design
    load_constraints
    foreach scene [scenes] {
        read_spef -corner $scene [env_setting HOLD_SPEF_BASE].[lindex [split $scene _] 0].spef
    }
    write_hold_endpoints [env_setting HOLD_OUT] [env_setting HOLD_TITLE] [env_setting HOLD_MARGIN]
}
