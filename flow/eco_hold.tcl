# Hold repair of the new and touched endpoints on the routed change, against
# the router's extraction

source [file join [file dirname [info script]] route_setup.tcl]
load_design
load_constraints
set prefix [env_setting ECO_PREFIX]

# Parasitics per corner
set base [file join $layout_dir $stage]
foreach corner {slow fast} rules [list [env_setting RC_RULES_SLOW] [env_setting RC_RULES_FAST]] {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $base.$corner.spef
}
foreach scene [scenes] {
    read_spef -corner $scene $base.[lindex [split $scene _] 0].spef
}
file delete -force [file join $report_dir eco_hold.txt]
report_corners "routed, extracted" eco_hold.txt

set listing [open [env_setting ECO_ENDPOINTS]]
set names {}
foreach line [split [read $listing] \n] {
    if {[regexp {^pin (\S+)$} $line -> name]} {
        lappend names $name
    }
}
close $listing
if {![llength $names]} {
    error "eco_hold: no endpoints in [env_setting ECO_ENDPOINTS]"
}

# Frozen state of this stage
set before [dict create]
foreach inst [[block] getInsts] {
    dict set before [$inst getName] 1
}
set pins [dict create]
foreach net [[block] getNets] {
    dict set pins [$net getName] [llength [$net getITerms]]
}

# Endpoints below the margin
# The 1.0 layout stands at the margin on many endpoints, so only those that
# the ECO took below it count, and of those only the ones on nets whose
# wires the ECO changed get a delay cell, beside the touched pins. The rest
# stay listed with their slack.
source [file join [file dirname [info script]] hold_endpoints.tcl]
set margin [env_setting HOLD_MARGIN]
set frozen_below [dict create]
set listing [open [env_setting ECO_HOLD_FROZEN]]
foreach line [split [read $listing] \n] {
    if {[regexp {^endpoint (\S+) hold (\S+)} $line -> pin slack]} {
        dict set frozen_below $pin $slack
    }
}
close $listing
set changed_nets [dict create]
set listing [open [env_setting ECO_CHANGED_NETS]]
foreach line [split [read $listing] \n] {
    if {[regexp {^net (\S+)$} $line -> net]} {
        dict set changed_nets [string map {\\ {}} $net] 1
    }
}
close $listing
set below [hold_endpoints $margin]
set taken {}
set out [open [file join $report_dir eco_hold_endpoints.txt] w]
puts $out "# register inputs below the hold margin of $margin ns on the routed change, worst of the fast scenes"
foreach item $below {
    lassign $item pin slack net
    if {[dict exists $frozen_below $pin]} {
        puts $out [format "endpoint %s hold %.4f 1.0 %.4f below in 1.0 as well" $pin $slack [dict get $frozen_below $pin]]
        continue
    }
    set moved [dict exists $changed_nets [string map {\\ {}} $net]]
    puts $out [format "endpoint %s hold %.4f taken below by the ECO, net %s %s" $pin $slack $net \
        [expr {$moved ? "rerouted, delay cell" : "not rerouted, listed"}]]
    if {$moved} {
        lappend taken $pin
    }
}
puts $out [format "# %d below the margin, %d of them below in 1.0 (%d there), %d taken below on rerouted nets" \
    [llength $below] [llength [lmap item $below { expr {[dict exists $frozen_below [lindex $item 0]] ? 1 : [continue]} }]] \
    [dict size $frozen_below] [llength $taken]]
close $out
foreach pin $taken {
    if {$pin ni $names} {
        lappend names $pin
    }
}

# One delay cell ahead of each such pin below the margin, where setup
# leaves room for it
set added {}
global_route -start_incremental
foreach name $names {
    set pin [get_pins $name]
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$hold >= $margin} {
        continue
    }
    if {$setup < [env_setting ECO_SETUP_FLOOR]} {
        puts [format "eco_hold: %s hold %.3f setup %.3f, setup too small, left alone" $name $hold $setup]
        continue
    }
    insert_buffer -buffer_cell [env_setting ECO_DELAY_CELL] -load_pins $pin \
        -buffer_name ${prefix}hold -net_name ${prefix}hold
    foreach inst [[block] getInsts] {
        if {![dict exists $before [$inst getName]] && [$inst getName] ni [lmap item $added { lindex $item 0 }]} {
            lappend added [list [$inst getName] [[$inst getMaster] getName] [format "hold delay after routing ahead of %s (hold %.3f ns)" $name $hold]]
        }
    }
    puts [format "eco_hold: delay cell ahead of %s, hold %.3f setup %.3f" $name $hold $setup]
}
puts "eco_hold: [llength $added] delay cells"

# Only the delay cells move
set kept {}
foreach inst [[block] getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
    }
}
pad_cells
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set rerouted 0
foreach net [[block] getNets] {
    set name [$net getName]
    if {[dict exists $pins $name] && [dict get $pins $name] == [llength [$net getITerms]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
global_route -end_incremental
global_connect
puts "eco_hold: $rerouted nets to route again"

if {[llength $added]} {
    detailed_route \
        -bottom_routing_layer [env_setting MIN_ROUTING_LAYER] \
        -top_routing_layer [env_setting MAX_ROUTING_LAYER] \
        -output_drc [file join $report_dir eco_hold_drc.rpt] \
        -droute_end_iter [env_setting DRT_END_ITERATION] \
        -verbose 1
    set antennas [check_antennas -report_file [file join $report_dir eco_hold_antenna.rpt]]
    global_connect
    set drc [open [file join $report_dir eco_hold_drc.rpt]]
    set markers [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
    puts "eco_hold: $markers router markers, $antennas antenna violations"
    if {$markers || $antennas} {
        error "eco_hold: $markers router markers, $antennas antenna violations"
    }
}

# Cells added here join the list of the change
set listing [file join $report_dir eco_cells.txt]
set handle [open $listing]
set lines [lsearch -all -inline -not [split [string trimright [read $handle] \n] \n] "* hold delay after routing *"]
close $handle
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        set reason "hold delay after routing"
        foreach item $added {
            if {[lindex $item 0] eq $name} {
                set reason [lindex $item 2]
            }
        }
        if {![string match "${prefix}*" $name]} {
            $inst rename "${prefix}$name"
        }
        lappend lines "added [$inst getName] [[$inst getMaster] getName] $reason"
    }
}
set handle [open $listing w]
puts $handle [join $lines \n]
close $handle

save_stage
