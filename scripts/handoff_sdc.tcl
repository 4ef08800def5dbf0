# Plain constraints of one mode at one corner, with the port delays as numbers

proc env_setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

set_thread_count [env_setting THREADS]
set tree_built [env_setting HANDOFF_TREE]
set corner [env_setting HANDOFF_CORNER]
set source_sdc [env_setting HANDOFF_SOURCE_SDC]
set output [env_setting HANDOFF_OUTPUT]

foreach lib [env_setting HANDOFF_LIBERTY] {
    read_liberty $lib
}
foreach lef [env_setting HANDOFF_LEF] {
    read_lef $lef
}
if {[info exists ::env(HANDOFF_DEF)] && $::env(HANDOFF_DEF) ne ""} {
    read_def $::env(HANDOFF_DEF)
} else {
    read_verilog [env_setting HANDOFF_NETLIST]
    link_design [env_setting DESIGN]
}
set spef ""
if {$tree_built} {
    set spef [env_setting HANDOFF_SPEF]
    read_spef $spef
}

# Calls from the source SDC
# Each SDC command is wrapped so that the calls made by the file itself are
# kept with their arguments. Calls from the helper's procs are not kept.
# OpenSTA reads the command of each frame as a list, so the wrapper has no
# {*} in its body.
set kinds {
    create_clock clocks create_generated_clock clocks set_clock_uncertainty clocks
    set_clock_latency clocks set_clock_transition clocks set_clock_groups clocks
    set_propagated_clock clocks set_clock_sense clocks
    set_case_analysis mode set_logic_zero mode set_logic_one mode set_logic_dc mode
    set_driving_cell environment set_drive environment set_input_transition environment
    set_load environment set_operating_conditions derates set_timing_derate derates
    set_max_transition limits set_max_capacitance limits set_max_fanout limits
    set_input_delay delays set_output_delay delays
    set_max_delay exceptions set_min_delay exceptions set_false_path exceptions
    set_multicycle_path exceptions set_disable_timing exceptions group_path exceptions
}
set calls {}
dict for {command kind} $kinds {
    if {[info commands ::$command] eq ""} {
        continue
    }
    rename ::$command ::handoff_$command
    proc ::$command {args} [string map [list @ $command] {
        if {[info level] == 1} {
            lappend ::calls [list @ $args]
        }
        set call [linsert $args 0 ::handoff_@]
        uplevel 1 $call
    }]
}

set ::clock_tree_built $tree_built
source $source_sdc

dict for {command kind} $kinds {
    if {[info commands ::handoff_$command] ne ""} {
        rename ::$command {}
        rename ::handoff_$command ::$command
    }
}
if {![llength $calls]} {
    error "$source_sdc made no SDC call"
}

# Built tree: clocks propagated, and the parasitics read again because the
# arrivals asked for by the SDC keep each net's model from before set_load.
if {$tree_built} {
    foreach clock [all_clocks] {
        set_propagated_clock $clock
    }
    read_spef $spef
}

# Bus widths, for writing a whole bus as name[*]
set widths {}
foreach port [get_ports *] {
    if {[regexp {^(.+)\[\d+\]$} [get_full_name $port] -> base]} {
        dict incr widths $base
    }
}

proc port_names {ports} {
    set names {}
    set members {}
    foreach port $ports {
        set name [get_full_name $port]
        if {[regexp {^(.+)\[\d+\]$} $name -> base]} {
            if {![dict exists $members $base]} {
                lappend names $base\[*\]
            }
            dict lappend members $base $name
        } else {
            lappend names $name
        }
    }
    set result {}
    foreach name $names {
        if {[regexp {^(.+)\[\*\]$} $name -> base] && [dict exists $members $base]} {
            set bits [lsort -unique [dict get $members $base]]
            if {[llength $bits] == [dict get $::widths $base]} {
                lappend result $name
            } else {
                lappend result {*}$bits
            }
        } else {
            lappend result $name
        }
    }
    return $result
}

proc same_ports {ports others} {
    expr {[lsort [lmap port $ports { get_full_name $port }]] eq [lsort [lmap port $others { get_full_name $port }]]}
}

# Names in braces, as SDC writes them
proc braced {names} {
    if {[lsearch -regexp $names {[\s{}\\]}] >= 0} {
        return [list $names]
    }
    if {[llength $names] == 1 && ![regexp {[][$;"]} [lindex $names 0]]} {
        return [lindex $names 0]
    }
    return "{[join $names]}"
}

# An argument as SDC text: object lists become get_* commands
proc sdc_text {word} {
    if {$word eq [current_design]} {
        return {[current_design]}
    }
    set types [lsort -unique [lmap item $word {
        expr {[regexp {^_[0-9a-f]+_p_(?:\w+__)?(\w+)$} $item -> type] ? $type : "-"}
    }]]
    if {![llength $word] || [llength $types] != 1 || $types eq "-"} {
        return [list $word]
    }
    switch $types {
        Port {
            if {[same_ports $word [all_inputs]]} {
                return {[all_inputs]}
            } elseif {[same_ports $word [all_outputs]]} {
                return {[all_outputs]}
            }
            return "\[get_ports [braced [port_names $word]]\]"
        }
        Pin {
            return "\[get_pins [braced [lmap item $word { get_full_name $item }]]\]"
        }
        Instance {
            return "\[get_cells [braced [lmap item $word { get_full_name $item }]]\]"
        }
        Net {
            return "\[get_nets [braced [lmap item $word { get_full_name $item }]]\]"
        }
        Clock {
            return "\[get_clocks [braced [lmap item $word { get_name $item }]]\]"
        }
        LibertyCell {
            return "\[get_lib_cells [braced [lmap item $word { string cat */ [get_name $item] }]]\]"
        }
    }
    error "cannot write an argument of type $types"
}

# Early and late arrival of the clock edge at a register clock pin, from the
# edge, as OpenSTA takes it for a delay with -reference_pin: the pin's
# transition of the same sense as the delay's clock edge, late for -max and
# early for -min.
proc reference_arrival {pin clock edge} {
    set mark [expr {$edge eq "rise" ? "^" : "v"}]
    set transition [expr {$edge eq "rise" ? "r" : "f"}]
    set head "($clock $mark) $transition "
    sta::redirect_string_begin
    report_arrival -digits 6 $pin
    set text [sta::redirect_string_end]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no arrival of $clock $mark at [get_full_name $pin]: $text"
    }
    set waveform [[lindex [get_clocks $clock] 0] waveform]
    set time [sta::time_sta_ui [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]]
    return [list [expr {$early - $time}] [expr {$late - $time}]]
}

# A port delay as one line per side, the reference pin's arrival added to an
# input delay and taken from an output delay
set references {}
proc port_delay_lines {command arguments} {
    set keys {}
    set flags {}
    set values {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {$word in {-clock -reference_pin}} {
            dict set keys $word [lindex $arguments [incr index]]
        } elseif {[string match -* $word] && ![string is double -strict $word]} {
            lappend flags $word
        } else {
            lappend values $word
        }
    }
    if {[llength $values] != 2} {
        error "$command: cannot read the arguments $arguments"
    }
    lassign $values delay ports
    set clock_words {}
    if {[dict exists $keys -clock]} {
        set clock_words [list -clock [sdc_text [dict get $keys -clock]]]
    }
    if {![dict exists $keys -reference_pin]} {
        return [list [join [concat $command $clock_words $flags [list $delay [sdc_text $ports]]]]]
    }
    if {![dict exists $keys -clock]} {
        error "$command: a reference pin without a clock"
    }
    set clock [dict get $keys -clock]
    if {[regexp {^_[0-9a-f]+_p_(\w+__)?Clock$} $clock]} {
        set clock [get_name $clock]
    }
    set pin [dict get $keys -reference_pin]
    set edge [expr {"-clock_fall" in $flags ? "fall" : "rise"}]
    lassign [reference_arrival $pin $clock $edge] early late
    dict set ::references "$clock [get_full_name $pin]" [format "early %.4f late %.4f" $early $late]

    set sides [lsearch -all -inline -regexp $flags {^-(min|max)$}]
    set others [lsearch -all -inline -not -regexp $flags {^-(min|max)$}]
    if {![llength $sides]} {
        set sides {-max -min}
    }
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    set lines {}
    foreach side $sides {
        set arrival [expr {$side eq "-max" ? $late : $early}]
        set value [format %.4f [expr {$delay + $sign * $arrival}]]
        lappend lines [join [concat $command $clock_words $side $others [list $value [sdc_text $ports]]]]
    }
    return $lines
}

# Output
set labels {
    clocks Clocks mode "Mode pins" environment "Port environment" derates Derates
    limits Limits delays "Port delays" exceptions "Clock crossings and resets"
}
set lines [list "# [file rootname [file tail $output]]: [file tail $source_sdc] in plain SDC"]
if {$tree_built} {
    lappend lines "# Port delays include the mean clock arrival at the registers at $corner, from [file tail $spef]" \
        "# Signed off with recovery, removal and clock gating checks on"
} else {
    lappend lines "# Port delays count from the clock edge at the port (ideal clocks, before the clock tree)"
}
set propagation [list "" "# The clock tree is built, and the port delays count on its arrival." \
    "set_propagated_clock \[all_clocks\]"]
set propagated [expr {!$tree_built}]
set analysis [expr {[lsearch -index 0 $calls set_operating_conditions] >= 0}]
set last ""
foreach call $calls {
    lassign $call command arguments
    set kind [dict get $kinds $command]
    if {$kind ne $last} {
        if {$last eq "clocks" && !$propagated} {
            lappend lines {*}$propagation
            set propagated 1
        }
        lappend lines "" "# [dict get $labels $kind]"
        set last $kind
    }
    if {$kind eq "derates" && !$analysis} {
        lappend lines "set_operating_conditions -analysis_type on_chip_variation"
        set analysis 1
    }
    if {$kind eq "delays"} {
        lappend lines {*}[port_delay_lines $command $arguments]
    } else {
        lappend lines [join [concat $command [lmap word $arguments { sdc_text $word }]]]
    }
}
if {!$propagated} {
    lappend lines {*}$propagation
}

set file [open $output w]
puts $file [join $lines \n]
close $file
dict for {key value} $references {
    puts "reference $key: $value"
}
puts "wrote $output, [llength $calls] calls"
