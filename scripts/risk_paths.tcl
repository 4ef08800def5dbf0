# SRAM and reflectivity bus paths of the final layout against the core's worst, ss corner

proc env_setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

set_thread_count [env_setting THREADS]
set report_file [env_setting RISK_REPORT]
set spef [env_setting RISK_SPEF]

# Design at the slow corner
foreach lib [concat [env_setting SLOW_LIB] [env_setting SRAM_LIBS]] {
    read_liberty $lib
}
foreach lef [concat [env_setting TECH_LEF] [env_setting CELL_LEF] [env_setting SRAM_LEFS]] {
    read_lef $lef
}
read_def [env_setting RISK_LAYOUT]

# The parasitics go in ahead of the SDC, whose port budgets take the mean
# clock arrival, and again after it, because the timer keeps the net models
# that it reduced for those arrivals.
read_spef $spef
set ::env(FLOW_MODE_PINS_FREE) 0
set ::clock_tree_built 1
read_sdc [env_setting RISK_SDC]
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef

proc block {} {
    return [ord::get_db_block]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc ns {seconds} {
    return [expr {$seconds * 1e9}]
}

# Objects of each group
set macros {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}
if {![llength $macros]} {
    error "no SRAM macros in the layout"
}

proc macro_pins {names} {
    set pins {}
    foreach macro $::macros {
        foreach name $names {
            lappend pins {*}[get_pins -quiet $macro/$name]
        }
    }
    if {![llength $pins]} {
        error "no macro pins $names"
    }
    return $pins
}

proc cells_of {patterns} {
    set cells [get_cells -quiet $patterns]
    if {![llength $cells]} {
        error "no cells match $patterns"
    }
    return $cells
}

proc ports_of {patterns} {
    set ports [get_ports -quiet $patterns]
    if {![llength $ports]} {
        error "no ports match $patterns"
    }
    return $ports
}

set read_data [macro_pins {dout1[*]}]
set macro_inputs [macro_pins {addr0[*] addr1[*] din0[*] wmask0[*] csb0 csb1 web0}]
set stage_a [cells_of [env_setting BUS_STAGE_A_CELLS]]
set stage_b [cells_of [env_setting BUS_STAGE_B_CELLS]]
set bus_in [ports_of {refl_in_data[*] refl_in_valid refl_in_side[*]}]
set bus_out [ports_of {refl_out_data[*] refl_out_valid refl_out_side[*]}]

set groups [list \
    sram_read  [list -through $read_data] \
    sram_input [list -to $macro_inputs] \
    bus_in     [list -from $bus_in -to $stage_a] \
    bus_cross  [list -from $stage_a -to $stage_b] \
    bus_out    [list -from $stage_b -to $bus_out] \
    core       {}]

# Location and net of a path pin in the database
proc db_pin {pin} {
    if {[$pin is_top_level_port]} {
        return [[block] findBTerm [get_full_name $pin]]
    }
    return [sta::sta_to_db_pin $pin]
}

proc centre {pin} {
    set box [[db_pin $pin] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Routed length of a net, point to point along each path of its wire
proc wire_length {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set total 0
    set previous {}
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $previous]} {
                set total [expr {$total + abs([lindex $point 0] - [lindex $previous 0]) \
                    + abs([lindex $point 1] - [lindex $previous 1])}]
            }
            set previous $point
        } elseif {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                              $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set previous {}
        }
    }
    return $total
}

# Longest routed net along the data part of a path, and the distance from
# start to end
proc path_wires {end} {
    set start [get_property $end startpoint]
    set longest 0
    set longest_net ""
    foreach point [get_property $end points] {
        set net [[db_pin [get_property $point pin]] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            error "net [$net getName] has no routing"
        }
        set length [wire_length $wire]
        if {$length > $longest} {
            set longest $length
            set longest_net [string map {\\ {}} [$net getName]]
        }
    }
    lassign [centre $start] x0 y0
    lassign [centre [get_property $end endpoint]] x1 y1
    return [list [microns $longest] $longest_net [microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]]
}

# Launch clock arrival at a macro clock pin for the falling edge, late
proc fall_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp {\(clk v\) r \S+ f [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "no falling clk arrival at [get_full_name $pin]"
    }
    return $late
}

set lines {}
lappend lines [format "# ss_100C_1v60, func, propagated clocks, parasitics %s" [file tail $spef]]
lappend lines "# times in ns, lengths in um; start and end are pins"
lappend lines [format "%-10s %8s %9s %9s %9s %9s  %-40s %-40s %s" \
    group slack arrival required longest distance start end longest_net]
set slacks {}
foreach {group options} $groups {
    set ends [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$options]
    if {![llength $ends]} {
        error "$group: no path found"
    }
    set end [lindex $ends 0]
    set slack [ns [$end slack]]
    dict set slacks $group $slack
    lassign [path_wires $end] longest longest_net distance
    lappend lines [format "%-10s %+8.3f %9.3f %9.3f %9.1f %9.1f  %-40s %-40s %s" $group $slack \
        [ns [$end data_arrival_time]] [ns [$end data_required_time]] $longest $distance \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] $longest_net]

    # Read window of the worst SRAM read: from the clk1 falling edge to the
    # required time at the read register. A path end lasts only until the
    # next search, so this is taken here.
    if {$group eq "sram_read"} {
        set start [get_property $end startpoint]
        set first [get_property [lindex [get_property $end points] 0] arrival]
        set arrival [ns [$end data_arrival_time]]
        set required [ns [$end data_required_time]]
        set launch [fall_arrival [get_pins [get_full_name [$start instance]]/clk1]]
        set access [expr {$first - $launch}]
        set window [expr {$required - $launch}]
    }
}

lappend lines "" "# worst SRAM read: half cycle 6.250, falling edge at the macro clock pin $launch"
lappend lines [format "sram_read window %.3f used %.3f (access %.3f, wires and buffers %.3f) slack %+.3f" \
    $window [expr {$arrival - $launch}] $access [expr {$arrival - $launch - $access}] \
    [expr {$window - $arrival + $launch}]]

# Risk paths with less slack than the core's worst
set core [dict get $slacks core]
lappend lines "" "# against the core's worst path, $core"
dict for {group slack} $slacks {
    if {$group ne "core"} {
        lappend lines [format "%-10s %+8.3f %s" $group [expr {$slack - $core}] \
            [expr {$slack < $core ? "LESS than the core" : "above the core"}]]
    }
}

# Sign-off's worst setup slack at ss, to show that this session matches it
set reference ""
set csv [open [env_setting RISK_SIGNOFF_CSV]]
foreach row [split [read $csv] \n] {
    if {[lindex [split $row ,] 1] eq "setup_slack_ns"} {
        set reference [lindex [split $row ,] 2]
    }
}
close $csv
if {![string is double -strict $reference]} {
    error "no setup_slack_ns in [env_setting RISK_SIGNOFF_CSV]"
}
set tolerance [env_setting RISK_TOLERANCE]
set difference [expr {$core - $reference}]
set matched [expr {abs($difference) <= $tolerance}]
lappend lines "" [format "signoff setup %+.4f, session %+.4f, difference %+.4f, tolerance %.4f: %s" \
    $reference $core $difference $tolerance [expr {$matched ? "match" : "MISMATCH"}]]

set out [open $report_file w]
puts $out [join $lines \n]
puts $out ""
close $out
puts [join $lines \n]
foreach {group options} $groups {
    set header "== $group"
    with_output_to_variable text [list report_checks -path_delay max -group_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 4 {*}$options]
    set out [open $report_file a]
    puts $out $header
    puts $out $text
    close $out
}

if {!$matched} {
    error "session worst setup slack $core differs from the sign-off's $reference by more than $tolerance ns"
}
