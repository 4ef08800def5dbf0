# Detailed routing of the changed nets, with antenna repair

source [file join [file dirname [info script]] route_setup.tcl]
load_design
load_constraints

proc route {} {
    detailed_route \
        -bottom_routing_layer [env_setting MIN_ROUTING_LAYER] \
        -top_routing_layer [env_setting MAX_ROUTING_LAYER] \
        -output_drc [file join $::report_dir eco_drc.rpt] \
        -droute_end_iter [env_setting DRT_END_ITERATION] \
        -verbose 1
}

# Diodes are the only cells placed here, so every cell that was there
# before the repair is locked.
proc place_diodes {before} {
    set kept {}
    foreach inst [[block] getInsts] {
        if {[dict exists $before $inst] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend kept $inst
        }
    }
    pad_cells
    detailed_placement
    foreach inst $kept {
        $inst setPlacementStatus PLACED
    }
}

set before_route [dict create]
foreach inst [[block] getInsts] {
    dict set before_route [$inst getName] 1
}
set nets_before [dict create]
foreach net [[block] getNets] {
    dict set nets_before [$net getName] 1
}

# Held wires
# The router moves sound wires to make way for new ones. Wires away from
# the change are held as fixed metal: a net stays free only where a shape of
# its wire comes within ECO_ROUTE_WINDOW of a new cell or of a frozen pin
# whose net changed, so that the new wires can enter there. The frozen cells
# of a re-pinned net keep their own ways in, so they open no window.
set window [dbu [env_setting ECO_ROUTE_WINDOW]]
set bin [dbu 50]
set boxes [dict create]
proc open_window {box} {
    set x0 [expr {[$box xMin] - $::window}]
    set y0 [expr {[$box yMin] - $::window}]
    set x1 [expr {[$box xMax] + $::window}]
    set y1 [expr {[$box yMax] + $::window}]
    for {set bx [expr {$x0 / $::bin}]} {$bx <= $x1 / $::bin} {incr bx} {
        for {set by [expr {$y0 / $::bin}]} {$by <= $y1 / $::bin} {incr by} {
            dict lappend ::boxes "$bx,$by" [list $x0 $y0 $x1 $y1]
        }
    }
}
proc listed {file pattern} {
    set handle [open $file]
    set names {}
    foreach line [split [read $handle] \n] {
        if {[regexp $pattern $line -> name]} {
            lappend names $name
        }
    }
    close $handle
    return $names
}
set new_cells 0
set cell_windows [expr {[env_setting ECO_FREE_AT_NEW_CELLS] ? [listed [file join $report_dir eco_cells.txt] {^added (\S+) }] : {}}]
foreach name $cell_windows {
    set inst [[block] findInst $name]
    if {$inst ne "NULL"} {
        open_window [$inst getBBox]
        incr new_cells
    }
}
set changed_pins 0
foreach key [listed [file join $report_dir eco_pins.txt] {^pin (\S+)$}] {
    set cut [string last / $key]
    set inst [[block] findInst [string range $key 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
        continue
    }
    set iterm [$inst findITerm [string range $key [expr {$cut + 1}] end]]
    if {$iterm ne "NULL"} {
        open_window [$iterm getBBox]
        incr changed_pins
    }
}
set kept [dict create]
foreach name [listed [file join $report_dir eco_kept_nets.txt] {^(\S+) pins }] {
    dict set kept $name 1
}
set open_nets 0
foreach net [[block] getNets] {
    if {[$net getWire] eq "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        incr open_nets
    }
}
puts "eco_route: windows around $new_cells new cells and $changed_pins changed pins, [dict size $kept] nets keep their wires"
proc near_change {x0 y0 x1 y1} {
    for {set bx [expr {$x0 / $::bin}]} {$bx <= $x1 / $::bin} {incr bx} {
        for {set by [expr {$y0 / $::bin}]} {$by <= $y1 / $::bin} {incr by} {
            if {![dict exists $::boxes "$bx,$by"]} {
                continue
            }
            foreach box [dict get $::boxes "$bx,$by"] {
                lassign $box bx0 by0 bx1 by1
                if {$x0 <= $bx1 && $x1 >= $bx0 && $y0 <= $by1 && $y1 >= $by0} {
                    return 1
                }
            }
        }
    }
    return 0
}
set held {}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [[block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWireType] ne "ROUTED"
        || [dict exists $kept [$net getName]]} {
        continue
    }
    set box [$wire getBBox]
    set near [near_change [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$near} {
        set near 0
        $shapes begin $wire
        while {[$shapes next $shape]} {
            set box [$shape getBox]
            if {[near_change [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                set near 1
                break
            }
        }
    }
    if {!$near} {
        $net setWireType FIXED
        lappend held $net
    }
}
puts "eco_route: $open_nets nets to route, [llength $held] nets held"

# Router markers and the nets they name
proc markers {} {
    set handle [open [file join $::report_dir eco_drc.rpt]]
    set text [read $handle]
    close $handle
    set count [regexp -all -line {^\s*violation type:} $text]
    set nets {}
    set boxes {}
    foreach line [split $text \n] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach source $sources {
                regsub {^net:} $source {} source
                lappend nets $source
            }
        } elseif {[regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $line -> x0 y0 x1 y1]} {
            lappend boxes [list [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
        }
    }
    return [list $count [lsort -unique $nets] $boxes]
}

# Held nets that a marker names, or whose wires come within ECO_MARKER_WINDOW
# of one, are let go for the next round.
proc release_at_markers {nets boxes} {
    set grow [dbu [env_setting ECO_MARKER_WINDOW]]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set released 0
    set kept_held {}
    foreach net $::held {
        set free [expr {[$net getName] in $nets}]
        if {!$free} {
            set wire_box [[$net getWire] getBBox]
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {[$wire_box xMin] > $x1 + $grow || [$wire_box xMax] < $x0 - $grow
                    || [$wire_box yMin] > $y1 + $grow || [$wire_box yMax] < $y0 - $grow} {
                    continue
                }
                $shapes begin [$net getWire]
                while {[$shapes next $shape]} {
                    set near [$shape getBox]
                    if {[$near xMin] <= $x1 + $grow && [$near xMax] >= $x0 - $grow
                        && [$near yMin] <= $y1 + $grow && [$near yMax] >= $y0 - $grow} {
                        set free 1
                        break
                    }
                }
                if {$free} {
                    break
                }
            }
        }
        if {$free} {
            $net setWireType ROUTED
            incr released
        } else {
            lappend kept_held $net
        }
    }
    set ::held $kept_held
    return $released
}

# Where the held wires shut a pin in, the router stops before routing and
# names some of those pins, or it leaves markers. The held nets near the
# named pins or at the markers are let go and the route runs again, for up
# to ECO_ROUTE_ROUNDS rounds each. If the router still stops, every wire is
# let go.
proc pin_boxes {log} {
    set handle [open $log]
    set text [read $handle]
    close $handle
    set boxes {}
    foreach {- key} [regexp -all -inline -line {No access point for (\S+) \(} $text] {
        set cut [string last / $key]
        set inst [[block] findInst [string range $key 0 [expr {$cut - 1}]]]
        if {$inst eq "NULL"} {
            continue
        }
        set iterm [$inst findITerm [string range $key [expr {$cut + 1}] end]]
        if {$iterm ne "NULL"} {
            set box [$iterm getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}
set route_log [file join $report_dir eco_route_access.log]
for {set round 0} {1} {incr round} {
    log_begin $route_log
    set failed [catch {route} message]
    log_end
    if {!$failed} {
        break
    }
    set boxes [pin_boxes $route_log]
    if {$round >= [env_setting ECO_ROUTE_ROUNDS] || ![llength $boxes]} {
        puts "eco_route: route with held wires failed ($message), every wire let go"
        foreach net $held {
            $net setWireType ROUTED
        }
        set held {}
        route
        break
    }
    set released [release_at_markers {} $boxes]
    puts "eco_route: access round [expr {$round + 1}], [llength $boxes] pins without access, $released held nets let go"
}
for {set round 1} {$round <= [env_setting ECO_ROUTE_ROUNDS]} {incr round} {
    lassign [markers] count nets boxes
    if {!$count} {
        break
    }
    set released [release_at_markers $nets $boxes]
    puts "eco_route: round $round, $count router markers, $released held nets let go"
    route
}
set antennas [check_antennas -report_file [file join $report_dir eco_antenna.rpt]]
for {set round 0} {$antennas > 0 && $round < 3} {incr round} {
    set before [dict create]
    foreach inst [[block] getInsts] {
        dict set before $inst 1
    }
    repair_antennas [env_setting ANTENNA_DIODE] -ratio_margin [env_setting ANTENNA_MARGIN]
    place_diodes $before
    route
    set antennas [check_antennas -report_file [file join $report_dir eco_antenna.rpt]]
}
foreach net $held {
    $net setWireType ROUTED
}
global_connect

# Diodes of the router and of the antenna repair join the list of added
# cells, with the prefix of the change.
set prefix [env_setting ECO_PREFIX]
set listing [file join $report_dir eco_cells.txt]
set handle [open $listing]
set kept [lsearch -all -inline -not [split [string trimright [read $handle] \n] \n] "* antenna diode of the router"]
close $handle
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before_route $name]} {
        $inst rename "${prefix}$name"
        lappend kept "added ${prefix}$name [[$inst getMaster] getName] antenna diode of the router"
    }
}
foreach net [[block] getNets] {
    if {![dict exists $nets_before [$net getName]]} {
        $net rename "${prefix}[$net getName]"
    }
}
set handle [open $listing w]
puts $handle [join $kept \n]
close $handle

set drc [open [file join $report_dir eco_drc.rpt]]
set markers [regexp -all -line {^\s*violation type:} [read $drc]]
close $drc
puts "eco_route: $markers router markers, $antennas antenna violations"
if {$markers || $antennas} {
    error "eco_route: $markers router markers, $antennas antenna violations"
}

save_stage
