# Port skew: how far the clock of each register at a functional port lies
# from the mean clock arrival of its clock's registers, at the slow and fast corners

source [file join [file dirname [info script]] route_setup.tcl]
load_design

# Functional mode, read with the mode pins held
set ::env(FLOW_MODE_PINS_FREE) 0
set ::env(FLOW_SDC) [file join [file dirname [info script]] .. constraints func.sdc]
set ::env(SHIFT_SDC) ""
load_constraints

# Parasitics: extracted per corner where given, else from the placement
if {[info exists ::env(SPEF_BASE)] && $::env(SPEF_BASE) ne ""} {
    foreach corner $corners {
        read_spef -corner $corner $::env(SPEF_BASE).$corner.spef
    }
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics placement
}

proc arrival {clock pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 [get_full_name $pin]]
    if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

# Functional ports: clocks, resets and the test ports are left out
set skipped {^(clk|pclk|rst_n|presetn|scan_.*|test_mode)$}
set inputs [lmap port [all_inputs] { expr {[regexp $skipped [get_full_name $port]] ? [continue] : $port} }]
set outputs [lmap port [all_outputs] { expr {[regexp $skipped [get_full_name $port]] ? [continue] : $port} }]

# Registers that capture an input or launch an output
set port_insts {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    dict set port_insts [get_full_name [get_cells -of_objects $pin]] 1
}
foreach object [get_fanin -to $outputs -startpoints_only -flat] {
    if {![catch {get_cells -of_objects $object} cell] && $cell ne ""} {
        dict set port_insts [get_full_name $cell] 1
    }
}

# SRAM clock pins are not registers of the tree
set macro_names {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach port {clk0 clk1} {
            lappend macro_names [get_full_name [get_pins [$inst getName]/$port]]
        }
    }
}

set lines {}
lappend lines "# port skew in func mode, parasitics from $parasitics; times in ns, midway between early and late"
lappend lines [format "%-6s %-5s %6s %8s %6s %8s  %s" clock corner sinks mean ports skew worst_register]
foreach clock {clk pclk} {
    set registers {}
    set port_registers {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[get_full_name $pin] in $macro_names} {
            continue
        }
        set inst [get_full_name [get_cells -of_objects $pin]]
        lappend registers $pin
        if {[dict exists $port_insts $inst]} {
            lappend port_registers $pin
        }
    }
    if {![llength $port_registers]} {
        error "port skew: no register of $clock at a functional port"
    }
    foreach corner $corners {
        set times {}
        foreach pin $registers {
            set time [arrival $clock $pin $corner]
            if {$time ne ""} {
                lappend times $time
            }
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set worst 0.0
        set worst_pin ""
        foreach pin $port_registers {
            set time [arrival $clock $pin $corner]
            if {$time eq ""} {
                error "port skew: no arrival at [get_full_name $pin]"
            }
            if {abs($time - $mean) >= $worst} {
                set worst [expr {abs($time - $mean)}]
                set worst_pin "[get_full_name $pin] at [format %.3f $time]"
            }
        }
        lappend lines [format "%-6s %-5s %6d %8.3f %6d %8.3f  %s" $clock $corner [llength $times] $mean \
            [llength $port_registers] $worst $worst_pin]
    }
}

set report [file join $report_dir [env_setting CLOCK_REPORT]]
set out [open $report w]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]
