# Common start of the stages from the clock tree on: slow and fast corners

proc env_setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

set_thread_count [env_setting THREADS]
set layout_dir [env_setting LAYOUT_DIR]
set report_dir [env_setting REPORT_DIR]
set stage [env_setting STAGE]

# Corners
# The SRAMs have a typical view only, which serves both corners. The SDC
# derates it twice as much as the cells.
set corners {slow fast}
define_corners {*}$corners
set corner_libs [dict create \
    slow [concat [env_setting SLOW_LIB] [env_setting SRAM_LIBS]] \
    fast [concat [env_setting FAST_LIB] [env_setting SRAM_LIBS]]]
foreach corner $corners {
    foreach lib [dict get $corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
}

proc load_design {} {
    read_db [env_setting STAGE_INPUT]
}

# The SDC takes the port budgets from the mean register clock arrival once
# the tree stands. Where a shift SDC is given, its mode is timed beside the
# functional one at both corners, so that hold across the two clocks, which
# run in phase while shifting, is repaired too.
proc load_constraints {{tree_built 1}} {
    set ::clock_tree_built $tree_built
    read_sdc -mode func [env_setting FLOW_SDC]
    if {[info exists ::env(SHIFT_SDC)] && $::env(SHIFT_SDC) ne ""} {
        read_sdc -mode shift $::env(SHIFT_SDC)
        foreach corner $::corners {
            define_scene ${corner}_shift -mode shift -liberty [dict get $::corner_libs $corner]
        }
    }
    source [env_setting RC_FILE]
    set_dont_use [env_setting DONT_USE]
    set_routing_layers -signal [env_setting MIN_ROUTING_LAYER]-[env_setting MAX_ROUTING_LAYER] \
        -clock [env_setting CLOCK_ROUTING_LAYERS]
}

# Scenes: corner, or corner and mode
proc scenes {} {
    return [lmap scene [sta::scenes] { $scene name }]
}

# Padded cells
# conb_1 and and2_0 beside some cells (o21ai_0 among them) break the kit's
# npc.2 rule, so each keeps free sites on both sides at every legalization.
proc pad_cells {} {
    set sites [env_setting TIE_PADDING]
    set_placement_padding -masters [env_setting PADDED_CELLS] -left $sites -right $sites
}

# Fails where a padded cell has a logic cell closer than its padding in the
# same row. Fill and taps carry no implant there and do not count.
proc check_padding {} {
    set site [[lindex [[block] getRows] 0] getSpacing]
    set gap [expr {[env_setting TIE_PADDING] * $site}]
    set padded [env_setting PADDED_CELLS]
    set rows {}
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
            continue
        }
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$master getName] [$inst getName]]
    }
    set faults {}
    dict for {y cells} $rows {
        set cells [lsort -integer -index 0 $cells]
        foreach left [lrange $cells 0 end-1] right [lrange $cells 1 end] {
            set space [expr {[lindex $right 0] - [lindex $left 1]}]
            if {$space < $gap && ([lindex $left 2] in $padded || [lindex $right 2] in $padded)} {
                lappend faults "[lindex $left 3] [lindex $right 3]"
            }
        }
    }
    puts "padding: [llength $faults] padded cells too close to a neighbour"
    if {[llength $faults]} {
        error "padding: cells too close, such as [lrange $faults 0 3]"
    }
}

proc save_stage {} {
    set base [file join $::layout_dir $::stage]
    write_def $base.def
    write_db $base.odb
}

proc block {} {
    return [ord::get_db_block]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

# Setup and hold in every scene, to the log and to a report
proc corner_slack {name side} {
    set scene [sta::find_scene $name]
    return [list [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}

proc report_corners {title {file ""}} {
    set lines [list "== $title"]
    foreach scene [scenes] {
        lassign [corner_slack $scene max] setup_wns setup_tns
        lassign [corner_slack $scene min] hold_wns hold_tns
        lappend lines [format "%-10s setup WNS %8.3f TNS %10.3f   hold WNS %8.3f TNS %10.3f" \
            $scene $setup_wns $setup_tns $hold_wns $hold_tns]
    }
    puts [join $lines "\n"]
    if {$file ne ""} {
        set out [open [file join $::report_dir $file] a]
        puts $out [join $lines "\n"]
        close $out
    }
}

# Buffer tree of scan_en
# Every scan flop's SCE hangs on scan_en, so the port must reach them through
# buffers. The check fails on a net of the tree that drives more loads than
# a leaf of the clock tree may.
proc check_scan_enable_tree {limit} {
    set net [[block] findNet scan_en]
    if {$net eq "NULL"} {
        error "no net on scan_en"
    }
    set nets [list $net]
    set buffers 0
    set sinks 0
    set worst 0
    set depth 0
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            set loads 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                incr loads
                set inst [$iterm getInst]
                if {[regexp {__(buf|clkbuf|bufbuf|bufinv|inv|clkinv|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_\d+$} [[$inst getMaster] getName]]} {
                    incr buffers
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                } else {
                    incr sinks
                }
            }
            set worst [expr {max($worst, $loads)}]
        }
        set nets $next
        incr depth
    }
    puts "scan_en tree: $sinks sinks, $buffers buffers, $depth levels, largest fanout $worst"
    if {$worst > $limit} {
        error "scan_en tree: a net drives $worst loads, over $limit"
    }
}
