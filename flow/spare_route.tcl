# Detailed routing of the rewired nets, every sound wire held

source [file join [file dirname [info script]] route_setup.tcl]
load_design
load_constraints

proc route {} {
    detailed_route \
        -bottom_routing_layer [env_setting MIN_ROUTING_LAYER] \
        -top_routing_layer [env_setting MAX_ROUTING_LAYER] \
        -output_drc [file join $::report_dir spare_drc.rpt] \
        -droute_end_iter [env_setting DRT_END_ITERATION] \
        -verbose 1
}

set cells_before [llength [[block] getInsts]]

# Held wires
# Only the nets of the change are free: those without wires, and those that
# kept their wires and gained pins (listed by the rewiring stage). Every
# other routed net is held as fixed metal, the clock tree's too.
set free [dict create]
set handle [open [file join $report_dir spare_nets.txt]]
foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+) (routed again|keeps its wires)} $line -> name]} {
        dict set free $name 1
    }
}
close $handle
set held {}
foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $free [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && [$net getWireType] eq "ROUTED"} {
        $net setWireType FIXED
        lappend held $net
    }
}
puts "spare_route: [dict size $free] nets of the change, [llength $held] nets held"

# Held nets within SPARE_MARKER_WINDOW (um) of a box are let go
proc release_near {boxes names} {
    set grow [dbu [env_setting SPARE_MARKER_WINDOW]]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set released {}
    set still {}
    foreach net $::held {
        set go [expr {[$net getName] in $names}]
        set wire_box [[$net getWire] getBBox]
        foreach box $boxes {
            if {$go} {
                break
            }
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
                    set go 1
                    break
                }
            }
        }
        if {$go} {
            $net setWireType ROUTED
            lappend released [$net getName]
        } else {
            lappend still $net
        }
    }
    set ::held $still
    return $released
}

# Pins that the router finds no way into, and its markers
proc blocked_pins {log} {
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
proc markers {} {
    set handle [open [file join $::report_dir spare_drc.rpt]]
    set text [read $handle]
    close $handle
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
    return [list [llength $boxes] [lsort -unique $nets] $boxes]
}

# Where held wires shut a pin in, or the route ends with markers, the held
# nets there are let go and the route runs again, up to SPARE_ROUTE_ROUNDS
# rounds. The stage fails rather than let every wire go.
set released_all {}
set access_log [file join $report_dir spare_route_access.log]
set rounds [env_setting SPARE_ROUTE_ROUNDS]
for {set round 1} {1} {incr round} {
    log_begin $access_log
    set failed [catch {route} message]
    log_end
    if {!$failed} {
        lassign [markers] count names boxes
        if {!$count} {
            break
        }
    } else {
        set names {}
        set boxes [blocked_pins $access_log]
        if {![llength $boxes]} {
            error "spare_route: the router stopped ($message)"
        }
        set count "[llength $boxes] pins without access"
    }
    if {$round > $rounds} {
        error "spare_route: $count after $rounds rounds"
    }
    set released [release_near $boxes $names]
    lappend released_all {*}$released
    puts "spare_route: round $round, $count, [llength $released] held nets let go"
    if {![llength $released]} {
        error "spare_route: $count and no held net near them"
    }
}
foreach net $held {
    $net setWireType ROUTED
}

# No diode may be added: a metal-only change adds no cell
set antennas [check_antennas -report_file [file join $report_dir spare_antenna.rpt]]
set cells_after [llength [[block] getInsts]]
set out [open [file join $report_dir spare_route.txt] w]
puts $out "held nets let go: [llength $released_all]"
foreach name [lsort $released_all] {
    puts $out "released $name"
}
puts $out "antenna violations: $antennas"
puts $out "cells before [expr {$cells_before}], after $cells_after"
close $out
puts "spare_route: [llength $released_all] held nets let go, $antennas antenna violations"
if {$cells_after != $cells_before} {
    error "spare_route: the router added [expr {$cells_after - $cells_before}] cells"
}
if {$antennas} {
    error "spare_route: $antennas antenna violations"
}

global_connect
save_stage
