# Hold repair on the routed database, against extracted parasitics

source [file join [file dirname [info script]] route_setup.tcl]
load_design
load_constraints
file delete -force [file join $report_dir timing_eco.txt]

# Detailed routing and extraction take about 30 ps of hold from the
# global-route estimate, so the margin is restored here on the sign-off's
# extraction of the routed layout.
foreach scene [scenes] {
    read_spef -corner $scene [env_setting ECO_SPEF_BASE].[lindex [split $scene _] 0].spef
}
report_corners "routed, extracted" timing_eco.txt

# Only the new and resized cells may move
set masters [dict create]
foreach inst [[block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins [dict create]
foreach net [[block] getNets] {
    dict set pins [$net getName] [llength [$net getITerms]]
}

# One delay cell ahead of each register pin below the margin
# The timer's general hold repair put in over 2,000 buffers for about 120
# endpoints here, so each endpoint gets a single delay cell instead, where
# its setup slack can take it.
# Paths from input ports get an allowance: this timer takes the port
# budgets from another reference register than the sign-off does, which
# read scan_in paths up to 30 ps better.
set margin [env_setting HOLD_MARGIN]
set allowance [env_setting ECO_PORT_ALLOWANCE]
set ends {}
foreach end [find_timing_paths -path_delay min -slack_max [expr {$margin + $allowance}] \
                 -group_path_count 100000 -endpoint_path_count 4] {
    set pin [get_property $end endpoint]
    set from_port [get_property [get_property $end startpoint] is_port]
    set slack [get_property $end slack]
    if {$slack >= $margin && !$from_port} {
        continue
    }
    if {[get_property $pin is_port]} {
        continue
    }
    set name [get_full_name $pin]
    if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
        dict set ends $name $slack
    }
}
puts "hold_eco: [dict size $ends] register pins below $margin ns"

pad_cells
global_route -start_incremental
set inserted 0
dict for {name slack} $ends {
    set setup [get_property [lindex [find_timing_paths -path_delay max -to [get_pins $name]] 0] slack]
    if {$setup < [env_setting ECO_SETUP_FLOOR]} {
        puts [format "hold_eco: %s hold %.4f setup %.4f, setup too small, left alone" $name $slack $setup]
        continue
    }
    insert_buffer -buffer_cell [env_setting ECO_DELAY_CELL] -load_pins [get_pins $name] \
        -buffer_name hold_eco -net_name hold_eco
    incr inserted
    puts [format "hold_eco: %s hold %.4f setup %.4f" $name $slack $setup]
}
puts "hold_eco: $inserted delay cells"

set kept {}
set changed {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        continue
    }
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        lappend kept $inst
    }
}
foreach inst $kept {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed, or that reach a new or resized cell, lose their
# wires and are routed again
set reroute [dict create]
foreach net [[block] getNets] {
    set name [$net getName]
    if {![dict exists $pins $name] || [dict get $pins $name] != [llength [$net getITerms]]} {
        dict set reroute $name $net
    }
}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set reroute [$net getName] $net
        }
    }
}
set touched 0
dict for {name net} $reroute {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr touched
}
puts "hold_eco: [llength $changed] resized cells"
puts "hold_eco: $touched nets to route again"
global_route -end_incremental -congestion_report_file [file join $report_dir congestion_eco.rpt]
global_connect

detailed_route \
    -bottom_routing_layer [env_setting MIN_ROUTING_LAYER] \
    -top_routing_layer [env_setting MAX_ROUTING_LAYER] \
    -output_drc [file join $report_dir drc_eco.rpt] \
    -droute_end_iter [env_setting DRT_END_ITERATION] \
    -verbose 1
set antennas [check_antennas -report_file [file join $report_dir antenna_eco.rpt]]
global_connect

set drc [open [file join $report_dir drc_eco.rpt]]
set markers [regexp -all -line {^\s*violation type:} [read $drc]]
close $drc
puts "hold_eco: $markers router markers, $antennas antenna violations"

save_stage
