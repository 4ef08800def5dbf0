# Clock insertion delay and skew at the register clock pins, one corner a session

proc env_setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

set_thread_count [env_setting THREADS]
set corner [env_setting CLOCK_CORNER]
set spef [env_setting CLOCK_SPEF]

foreach lib [concat [env_setting CLOCK_LIB] [env_setting SRAM_LIBS]] {
    read_liberty $lib
}
foreach lef [concat [env_setting TECH_LEF] [env_setting CELL_LEF] [env_setting SRAM_LEFS]] {
    read_lef $lef
}
read_def [env_setting CLOCK_LAYOUT]

# Parasitics ahead of the SDC, whose port budgets take the mean clock
# arrival, and again after it
read_spef $spef
set ::env(FLOW_MODE_PINS_FREE) 0
set ::clock_tree_built 1
read_sdc [env_setting CLOCK_SDC]
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
read_spef $spef

set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach pin [get_pins [$inst getName]/*] {
            lappend macro_pins [get_full_name $pin]
        }
    }
}

# Rising-edge arrival midway between early and late
proc arrival {clock pin} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

set lines {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set times {}
    foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
        if {[get_full_name $pin] in $macro_pins} {
            continue
        }
        set time [arrival $name $pin]
        if {$time ne ""} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        error "$name: no register clock pin with an arrival"
    }
    set sorted [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend lines [format "%-6s %-3s %6d %8.3f %8.3f %8.3f %8.3f" $name $corner [llength $times] \
        [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

set out [open [env_setting CLOCK_INSERTION_REPORT] w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
