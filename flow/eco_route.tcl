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
foreach name [listed [file join $report_dir eco_cells.txt] {^added (\S+) }] {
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

# Where the held wires shut a pin in, they are let go and the route runs again.
if {[catch {route} message]} {
    puts "eco_route: route with held wires failed ($message), every wire let go"
    foreach net $held {
        $net setWireType ROUTED
    }
    set held {}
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
