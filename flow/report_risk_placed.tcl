# Risk paths of the placed layout at the slow corner: SRAM reads and writes, the pulse-pair loop, the bus stages

source [file join [file dirname [info script]] setup.tcl]
load_design

# The functional mode as the sign-off reads it, with the mode pins held,
# so that scan_en does not start the paths into the SRAMs
set ::env(FLOW_MODE_PINS_FREE) 0
load_constraints
estimate_parasitics -placement

# Macros by the memory around them, as the floorplan names them
set macros {}
set pulse_pair {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros [$inst getName]
    if {[string match u_pp_* [$inst getName]]} {
        lappend pulse_pair [$inst getName]
    }
}
if {[llength $pulse_pair] != 3} {
    error "risk paths: [llength $pulse_pair] pulse-pair SRAMs, not 3"
}

proc macro_pins {instances names} {
    set pins {}
    foreach macro $instances {
        foreach name $names {
            lappend pins {*}[get_pins -quiet $macro/$name]
        }
    }
    if {![llength $pins]} {
        error "risk paths: no macro pins $names"
    }
    return $pins
}

proc cells_of {patterns} {
    set cells [get_cells -quiet $patterns]
    if {![llength $cells]} {
        error "risk paths: no cells match $patterns"
    }
    return $cells
}

set write_pins {addr0[*] din0[*] wmask0[*] csb0 web0}
set stage_a [cells_of [env_setting BUS_STAGE_A_CELLS]]
set stage_b [cells_of [env_setting BUS_STAGE_B_CELLS]]
set groups [list \
    sram_read  [list -through [macro_pins $macros {dout1[*]}]] \
    sram_input [list -to [macro_pins $macros [concat $write_pins {addr1[*] csb1}]]] \
    pp_read    [list -through [macro_pins $pulse_pair {dout1[*]}]] \
    pp_write   [list -to [macro_pins $pulse_pair $write_pins]] \
    bus_in     [list -from [get_ports {refl_in_data[*] refl_in_valid refl_in_side[*]}] -to $stage_a] \
    bus_cross  [list -from $stage_a -to $stage_b] \
    bus_out    [list -from $stage_b -to [get_ports {refl_out_data[*] refl_out_valid refl_out_side[*]}]] \
    core       {}]

proc location {pin} {
    if {[$pin is_top_level_port]} {
        set box [[[block] findBTerm [get_full_name $pin]] getBBox]
    } else {
        set box [[sta::sta_to_db_pin $pin] getBBox]
    }
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set report [open [file join $report_dir risk_placed.txt] w]
puts $report "# ss_100C_1v60, func, ideal clocks, placement parasitics; ns and um"
puts $report [format "%-10s %8s %8s %9s  %-44s %s" group slack arrival distance start end]
foreach {group options} $groups {
    set ends [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$options]
    if {![llength $ends]} {
        error "risk paths: $group: no path found"
    }
    set end [lindex $ends 0]
    set start [get_property $end startpoint]
    lassign [location $start] x0 y0
    lassign [location [get_property $end endpoint]] x1 y1
    puts $report [format "%-10s %+8.3f %8.3f %9.1f  %-44s %s" $group [sta::time_sta_ui [$end slack]] \
        [sta::time_sta_ui [$end data_arrival_time]] [expr {abs($x1 - $x0) + abs($y1 - $y0)}] \
        [get_full_name $start] [get_full_name [get_property $end endpoint]]]
}
close $report

set report [open [file join $report_dir risk_placed.txt]]
puts [read $report]
close $report
