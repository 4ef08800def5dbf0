# Clock skew and insertion delay by clock, for one mode at the slow and fast corners

source [file join [file dirname [info script]] route_setup.tcl]
load_design

# Mode
# The functional mode is read as sign-off reads it, with the mode pins held.
set mode [env_setting CLOCK_MODE]
set ::env(FLOW_MODE_PINS_FREE) 0
set ::env(FLOW_SDC) [file join [file dirname [info script]] .. constraints $mode.sdc]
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

proc summary {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

set lines {}
lappend lines "# mode $mode, parasitics from $parasitics; times in ns, midway between early and late;"
lappend lines "# max_slew is the worst clock-pin slew over both corners"
lappend lines [format "%-6s %-5s %6s %8s %8s %8s %8s %8s %8s %9s" \
    clock corner sinks min mean max spread skew_s skew_h max_slew]
set macro_lines {}

# SRAM clock pins
set macro_pins {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach port {clk0 clk1} {
            lappend macro_pins [get_pins [$inst getName]/$port]
        }
    }
}
set macro_names [lmap pin $macro_pins { get_full_name $pin }]

foreach clock [all_clocks] {
    set name [get_name $clock]
    set registers {}
    foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
        if {[get_full_name $pin] ni $macro_names} {
            lappend registers $pin
        }
    }
    if {![llength $registers]} {
        lappend lines "$name: no registers"
        continue
    }
    set worst_slew 0.0
    foreach pin $registers {
        set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
    }
    foreach corner $corners {
        set times {}
        foreach pin $registers {
            set time [arrival $name $pin $corner]
            if {$time ne ""} {
                lappend times $time
            }
        }
        lassign [summary $times] low mean high
        set skew {}
        foreach side {setup hold} {
            with_output_to_variable text [list report_clock_skew -$side -clock $name -scenes $corner -digits 4]
            lappend skew [expr {[regexp {(-?[0-9.]+) \w+ skew} $text -> value] ? $value : "n/a"}]
        }
        lappend lines [format "%-6s %-5s %6d %8.3f %8.3f %8.3f %8.3f %8s %8s %9.3f" $name $corner \
            [llength $times] $low $mean $high [expr {$high - $low}] {*}$skew $worst_slew]
        foreach pin $macro_pins {
            set time [arrival $name $pin $corner]
            if {$time ne ""} {
                lappend macro_lines [format "%-6s %-5s %-48s %8.3f %+8.3f" $name $corner \
                    [get_full_name $pin] $time [expr {$time - $mean}]]
            }
        }
    }
}
if {[llength $macro_lines]} {
    lappend lines "" "# macro clock pins: arrival and offset from the register mean"
    lappend lines {*}$macro_lines
}

set report [file join $report_dir [env_setting CLOCK_REPORT]]
set out [open $report w]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]
