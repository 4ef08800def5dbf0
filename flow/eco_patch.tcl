# Release 1.1 change on the frozen routed database: cones, sweep, clock, scan and placement

source [file join [file dirname [info script]] route_setup.tcl]
load_design
load_constraints
set prefix [env_setting ECO_PREFIX]
set db [ord::get_db]
set cells_report [file join $report_dir eco_cells.txt]
set nets_report [file join $report_dir eco_nets.txt]

# Frozen state
set masters [dict create]
set places [dict create]
foreach inst [[block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
}
set pins [dict create]
foreach net [[block] getNets] {
    dict set pins [$net getName] [llength [$net getITerms]]
}
set links [dict create]
foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set links "[$inst getName]/[[$iterm getMTerm] getName]" [$net getName]
        }
    }
}

remove_fillers
global_route -start_incremental

set changes {}
proc note {kind name master reason} {
    lappend ::changes [list $kind $name $master $reason]
}

proc find_inst {name} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco_patch: no cell $name"
    }
    return $inst
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc loads_of {net} {
    return [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Cone references
# A cone's edge is a register or macro output, taken as the net on that pin,
# or an input port, taken after its input buffer.
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] "${::prefix}q_[incr ::q_nets]"]
        $iterm connect $net
    }
    return $net
}
set q_nets 0

proc port_net {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "eco_patch: no port $name"
    }
    set net [$bterm getNet]
    set loads [loads_of $net]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[regexp {__(buf|clkbuf)_\d+$} [[$buffer getMaster] getName]]} {
            return [[$buffer findITerm X] getNet]
        }
    }
    return $net
}

proc resolve {reference} {
    lassign $reference kind name pin
    switch $kind {
        new {
            set full "${::prefix}$name"
            set net [[block] findNet $full]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create [block] $full]
            }
            return $net
        }
        port {
            return [port_net $name]
        }
        register -
        macro {
            return [output_net [find_inst $name] $pin]
        }
        default {
            error "eco_patch: no mapping for $reference"
        }
    }
}

# Patch commands, sourced from the cone listing
set added_registers {}
proc eco_register {name master} {
    if {![regexp {^(sky130_fd_sc_hd__)(df\w+)$} $master -> kit base]} {
        error "eco_patch: $name is no plain flop ($master)"
    }
    set twin [$::db findMaster "${kit}s$base"]
    if {$twin eq "NULL"} {
        error "eco_patch: no scan twin of $master"
    }
    set inst [odb::dbInst_create [block] $twin $name]
    lappend ::added_registers $inst
    note added $name [$twin getName] "new register of RAISED in ALERTS, scan twin of $master"
}

set added_cells {}
proc eco_cell {name master links owner} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} {
        error "eco_patch: no master $master"
    }
    set inst [odb::dbInst_create [block] $cell "${::prefix}$name"]
    foreach {pin reference} $links {
        [$inst findITerm $pin] connect [resolve $reference]
    }
    lappend ::added_cells $inst
    note added [$inst getName] $master "fan-in cone of $owner"
}

set old_data_nets {}
set pending_resets {}
set changed_registers {}
proc eco_data {name links} {
    set inst [find_inst $name]
    lappend ::changed_registers $inst
    foreach {pin reference} $links {
        set iterm [$inst findITerm $pin]
        if {[lindex $reference 0] eq "neighbour"} {
            dict set ::pending_resets $inst [list $pin [lindex $reference 2]]
            continue
        }
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            $iterm disconnect
            lappend ::old_data_nets $old
        }
        $iterm connect [resolve $reference]
    }
}

source [env_setting ECO_PATCH]
puts "eco_patch: [llength $added_registers] registers and [llength $added_cells] cone cells added"

# Sweep
# Gates of the frozen cones that lose every load go, back to the registers,
# macros and ports.
proc sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {__(s?df\w+|dl[xr]\w+|s?dlclkp\w*)_\d+$} [$master getName]]}]
}

# The work list holds net names, as a net may go before its second visit.
set work [lmap net $old_data_nets { $net getName }]
set removed 0
while {[llength $work]} {
    set work [lassign $work name]
    set net [[block] findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [loads_of $net]]} {
        continue
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        continue
    }
    set inst [$driver getInst]
    if {[sequential $inst]} {
        continue
    }
    set busy 0
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            lappend outputs $pin_net
            if {[llength [loads_of $pin_net]] || [llength [$pin_net getBTerms]]} {
                set busy 1
            }
        } else {
            lappend inputs [$pin_net getName]
        }
    }
    if {$busy} {
        continue
    }
    note removed [$inst getName] [[$inst getMaster] getName] "lost every load with the old read value and error cones"
    odb::dbInst_destroy $inst
    incr removed
    foreach output $outputs {
        if {![llength [$output getITerms]]} {
            odb::dbNet_destroy $output
        }
    }
    lappend work {*}$inputs
}
puts "eco_patch: $removed frozen cells swept"

# Clock leaves
# Each new register goes on an ungated leaf of the register file near the
# cells of ECO_REGISTER_ANCHOR whose clock arrives within ECO_LEAF_SKEW of
# the mean, the leaf with the most spare load first, and at most
# ECO_LEAF_SHARE on one leaf. A sink costs its clock pin and the
# leaf's mean wire per sink.
set anchor_x 0
set anchor_y 0
set anchors 0
foreach inst [[block] getInsts] {
    if {[string match [env_setting ECO_REGISTER_ANCHOR] [$inst getName]]} {
        lassign [center $inst] x y
        incr anchor_x $x
        incr anchor_y $y
        incr anchors
    }
}
if {!$anchors} {
    error "eco_patch: no cell matches [env_setting ECO_REGISTER_ANCHOR]"
}
set anchor [list [expr {$anchor_x / $anchors}] [expr {$anchor_y / $anchors}]]

set probe [get_pins "[[lindex $added_registers 0] getName]/CLK"]
set clock_pin_cap [get_property [get_property $probe liberty_port] capacitance]

set radius [dbu [env_setting ECO_LEAF_RADIUS]]
set share [env_setting ECO_LEAF_SHARE]
set skew [env_setting ECO_LEAF_SKEW]
set offsets [dict create]
set listing [open [env_setting ECO_LEAVES_ARRIVAL]]
foreach line [split [read $listing] \n] {
    if {[regexp {^leaf\s} $line]} {
        dict set offsets [lindex $line 1] [lindex $line end]
    }
}
close $listing
set candidates {}
set listing [open [env_setting ECO_LEAVES]]
foreach line [split [read $listing] \n] {
    if {![regexp {^leaf\s} $line]} {
        continue
    }
    lassign $line - name master x y sinks slew wire slope spare
    set leaf [find_inst $name]
    if {[distance [center $leaf] $anchor] > $radius || ![dict exists $offsets $name]
        || abs([dict get $offsets $name]) > $skew} {
        continue
    }
    set cost [expr {$clock_pin_cap + $wire / $sinks}]
    lappend candidates [list $leaf $spare $cost]
}
close $listing
set assignment {}
set taken [dict create]
foreach register $added_registers {
    set best ""
    set best_left -1.0
    foreach candidate $candidates {
        lassign $candidate leaf spare cost
        set count [expr {[dict exists $taken $leaf] ? [dict get $taken $leaf] : 0}]
        set left [expr {$spare - ($count + 1) * $cost}]
        if {$count < $share && $left >= 0 && $left > $best_left} {
            set best $leaf
            set best_left $left
        }
    }
    if {$best eq ""} {
        error "eco_patch: no ungated leaf within [env_setting ECO_LEAF_RADIUS] um and $skew ns of the mean arrival has spare load for [$register getName]"
    }
    dict incr taken $best
    dict set assignment $register $best
    [$register findITerm CLK] connect [[$best findITerm X] getNet]
    puts [format "eco_patch: %s on %s (%.4f pF spare after it)" [$register getName] [$best getName] $best_left]
}
set leaves_out [open [file join $report_dir eco_leaves.txt] w]
foreach leaf [lsort -unique [dict values $assignment]] {
    puts $leaves_out "leaf [$leaf getName]"
}
dict for {register leaf} $assignment {
    puts $leaves_out "register [$register getName] [$leaf getName]"
}
close $leaves_out

# First places
# A register starts at its leaf, a cone cell at the mean of the cells it
# connects to, found by a few rounds of averaging from the anchor.
foreach register $added_registers {
    set leaf [dict get $assignment $register]
    $register setLocation {*}[$leaf getLocation]
    $register setPlacementStatus PLACED
}
set position [dict create]
foreach inst $added_cells {
    dict set position $inst $anchor
}
proc spot {inst} {
    if {[dict exists $::position $inst]} {
        return [dict get $::position $inst]
    }
    return [center $inst]
}
proc spread_cone {} {
    for {set round 0} {$round < 30} {incr round} {
        foreach inst $::added_cells {
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
                    continue
                }
                foreach other [$net getITerms] {
                    set peer [$other getInst]
                    if {$peer eq $inst} {
                        continue
                    }
                    lassign [spot $peer] x y
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
            }
            if {$count} {
                dict set ::position $inst [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
            }
        }
    }
}
spread_cone

# Taps on buffer trees
# A cone edge in the frozen layout often drives a tree of repair buffers,
# whose nets all carry the same value. Each new input takes the net of the
# tree whose driver is nearest, so that a cone by the tracker need not reach
# back to the west edge for a sample input.
proc identity {inst} {
    return [regexp {__(buf|clkbuf|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_\d+$} [[$inst getMaster] getName]]
}
proc tree_nets {net} {
    set nets [list $net]
    set work [list $net]
    while {[llength $work] && [llength $nets] < 200} {
        set work [lassign $work current]
        foreach iterm [loads_of $current] {
            set inst [$iterm getInst]
            if {[dict exists $::position $inst] || ![identity $inst]} {
                continue
            }
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL" && [$output getSigType] ne "CLOCK" && $output ni $nets} {
                lappend nets $output
                lappend work $output
            }
        }
    }
    return $nets
}
set taps 0
foreach inst $added_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {![dict exists $pins [$net getName]]} {
            continue
        }
        set here [spot $inst]
        set best $net
        set best_distance [distance [center [[driver_of $net] getInst]] $here]
        foreach other [lrange [tree_nets $net] 1 end] {
            set gap [distance [center [[driver_of $other] getInst]] $here]
            if {$gap < $best_distance} {
                set best $other
                set best_distance $gap
            }
        }
        if {$best ne $net} {
            $iterm disconnect
            $iterm connect $best
            incr taps
        }
    }
}
spread_cone
puts "eco_patch: $taps cone inputs moved to a nearer net of their buffer tree"
foreach inst $added_cells {
    $inst setLocation {*}[dict get $position $inst]
    $inst setPlacementStatus PLACED
}

# Reset and scan enable from the nearest register-file flops
# The scan enable tree keeps its fanout limit.
proc nearest_net {inst pin limit {peers {}}} {
    set here [center $inst]
    set best ""
    set best_distance 1e30
    set others [expr {[llength $peers] ? [lmap name $peers { find_inst $name }] : [[block] getInsts]}]
    foreach other $others {
        if {$other eq $inst || ![string match {u_registers.*} [$other getName]]} {
            continue
        }
        set iterm [$other findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {[llength [loads_of $net]] >= $limit} {
            continue
        }
        set gap [distance [center $other] $here]
        if {$gap < $best_distance} {
            set best $net
            set best_distance $gap
        }
    }
    if {$best eq ""} {
        error "eco_patch: no register-file net on $pin for [$inst getName]"
    }
    return $best
}
# The reset comes from the nearest flop that shares it in the patched netlist.
dict for {inst reset} $pending_resets {
    lassign $reset pin peers
    [$inst findITerm $pin] connect [nearest_net $inst $pin 1000000 $peers]
}
foreach register $added_registers {
    [$register findITerm SCE] connect [nearest_net $register SCE [env_setting SCAN_ENABLE_FANOUT]]
}
global_connect

# Clear sites
# The router moves a sound wire that passes over a new cell's pins to reach
# them, so a new cell goes only where no sound wire on li1 or met1, or a via
# between them, comes within one spacing of its box, within ECO_SITE_CAP of
# its first spot. A cell with no clear site there takes the nearest free one
# and is listed.
set site_cap [dbu [env_setting ECO_SITE_CAP]]
set first_spots [dict create]
set site_notes [dict create]
set row_sites [dict create]
foreach row [[block] getRows] {
    set box [$row getBBox]
    dict lappend row_sites [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing]]
}
set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
set spacing_li1 [dbu 0.17]
set spacing_met1 [dbu 0.14]

proc sound_net {net} {
    set name [$net getName]
    return [expr {[dict exists $::pins $name] && [dict get $::pins $name] == [llength [$net getITerms]]}]
}

proc add_interval {table y x0 x1} {
    upvar $table intervals
    dict lappend intervals $y [list $x0 $x1]
}

# Rows whose span in y meets the box; rows stand on one pitch
set row_base [tcl::mathfunc::min {*}[dict keys $row_sites]]
proc rows_of {y0 y1} {
    set first [expr {int(floor(double($y0 - $::row_base) / $::row_height))}]
    set last [expr {int(ceil(double($y1 - $::row_base) / $::row_height)) - 1}]
    set rows {}
    for {set k [expr {max($first, 0)}]} {$k <= $last} {incr k} {
        set y [expr {$::row_base + $k * $::row_height}]
        if {[dict exists $::row_sites $y]} {
            lappend rows $y
        }
    }
    return $rows
}

proc blocked_sites {region} {
    lassign $region rx0 ry0 rx1 ry1
    set blocked [dict create]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [[block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} || ![sound_net $net]} {
            continue
        }
        set box [$wire getBBox]
        if {[$box xMax] < $rx0 || [$box xMin] > $rx1 || [$box yMax] < $ry0 || [$box yMin] > $ry1} {
            continue
        }
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL" || ![regexp {^(L1M1|M1M2)} [$via getName]]} {
                    continue
                }
                set grow [expr {[string match L1M1* [$via getName]] ? $::spacing_li1 : $::spacing_met1}]
            } else {
                set layer [[$shape getTechLayer] getName]
                if {$layer eq "li1"} {
                    set grow $::spacing_li1
                } elseif {$layer eq "met1"} {
                    set grow $::spacing_met1
                } else {
                    continue
                }
            }
            set box [$shape getBox]
            set x0 [expr {[$box xMin] - $grow}]
            set x1 [expr {[$box xMax] + $grow}]
            foreach y [rows_of [expr {[$box yMin] - $grow}] [expr {[$box yMax] + $grow}]] {
                add_interval blocked $y $x0 $x1
            }
        }
    }
    return $blocked
}

proc occupied_sites {skip} {
    set occupied [dict create]
    set pad [expr {[env_setting TIE_PADDING] * [lindex [lindex [dict values $::row_sites] 0] 0 3]}]
    set padded [env_setting PADDED_CELLS]
    foreach inst [[block] getInsts] {
        if {[dict exists $skip $inst] || [$inst getPlacementStatus] eq "UNPLACED"} {
            continue
        }
        set box [$inst getBBox]
        set grow [expr {[[$inst getMaster] getName] in $padded ? $pad : 0}]
        foreach y [rows_of [$box yMin] [$box yMax]] {
            add_interval occupied $y [expr {[$box xMin] - $grow}] [expr {[$box xMax] + $grow}]
        }
    }
    return $occupied
}

# Free gaps of one row between x0 and x1, from the intervals of the tables
proc row_gaps {y x0 x1 tables} {
    set taken {}
    foreach table $tables {
        if {[dict exists $table $y]} {
            foreach span [dict get $table $y] {
                if {[lindex $span 1] > $x0 && [lindex $span 0] < $x1} {
                    lappend taken $span
                }
            }
        }
    }
    set gaps {}
    foreach row [dict get $::row_sites $y] {
        lassign $row row_x0 row_x1 orient site
        set start [expr {max($row_x0, $x0)}]
        set end [expr {min($row_x1, $x1)}]
        if {$start >= $end} {
            continue
        }
        set cursor $start
        foreach span [lsort -integer -index 0 $taken] {
            lassign $span s0 s1
            if {$s1 <= $cursor} {
                continue
            }
            if {$s0 > $cursor} {
                lappend gaps [list $cursor [expr {min($s0, $end)}] $row_x0 $orient $site]
            }
            set cursor [expr {max($cursor, $s1)}]
            if {$cursor >= $end} {
                break
            }
        }
        if {$cursor < $end} {
            lappend gaps [list $cursor $end $row_x0 $orient $site]
        }
    }
    return $gaps
}

# Nearest spot for a cell of the given width to (x, y) within the radius
proc nearest_spot {x y width radius tables} {
    set best ""
    set best_distance [expr {$radius + 1}]
    foreach row_y [rows_of [expr {$y - $radius}] [expr {$y + $radius + $::row_height}]] {
        set dy [expr {abs($row_y - $y)}]
        if {$dy > $radius} {
            continue
        }
        foreach gap [row_gaps $row_y [expr {$x - $radius}] [expr {$x + $radius + $width}] $tables] {
            lassign $gap g0 g1 row_x0 orient site
            set low [expr {$row_x0 + (($g0 - $row_x0 + $site - 1) / $site) * $site}]
            set high [expr {$row_x0 + (($g1 - $width - $row_x0) / $site) * $site}]
            if {$high < $low} {
                continue
            }
            set spot [expr {$row_x0 + round(double($x - $row_x0) / $site) * $site}]
            set spot [expr {min(max($spot, $low), $high)}]
            set gap_distance [expr {abs($spot - $x) + $dy}]
            if {$gap_distance < $best_distance} {
                set best [list $spot $row_y $orient]
                set best_distance $gap_distance
            }
        }
    }
    return $best
}

proc clear_sites {} {
    set new {}
    foreach inst [[block] getInsts] {
        if {![dict exists $::masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            lappend new $inst
            if {![dict exists $::first_spots $inst]} {
                dict set ::first_spots $inst [$inst getLocation]
            }
        }
    }
    if {![llength $new]} {
        return
    }
    set xs [lmap inst $new { lindex [dict get $::first_spots $inst] 0 }]
    set ys [lmap inst $new { lindex [dict get $::first_spots $inst] 1 }]
    set margin [expr {2 * $::site_cap + [dbu 20]}]
    set region [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
        [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
    set blocked [blocked_sites $region]
    set skip [dict create]
    foreach inst $new {
        dict set skip $inst 1
    }
    set occupied [occupied_sites $skip]
    set pad [expr {[env_setting TIE_PADDING] * [lindex [lindex [dict values $::row_sites] 0] 0 3]}]
    set padded [env_setting PADDED_CELLS]

    # New cells already on a clear site from an earlier round stay there
    set moving {}
    foreach inst $new {
        set box [$inst getBBox]
        set clear [expr {[dict exists $::site_notes $inst] && [lindex [dict get $::site_notes $inst] 0] eq "clear"}]
        if {$clear} {
            foreach y [rows_of [$box yMin] [$box yMax]] {
                foreach gap [row_gaps $y [$box xMin] [$box xMax] [list $occupied $blocked]] {
                    if {[lindex $gap 0] > [$box xMin] || [lindex $gap 1] < [$box xMax]} {
                        set clear 0
                    }
                }
                if {![llength [row_gaps $y [$box xMin] [$box xMax] [list $occupied $blocked]]]} {
                    set clear 0
                }
            }
        }
        if {$clear} {
            foreach y [rows_of [$box yMin] [$box yMax]] {
                add_interval occupied $y [$box xMin] [$box xMax]
            }
        } else {
            lappend moving $inst
        }
    }
    foreach inst $moving {
        set master [$inst getMaster]
        set grow [expr {[$master getName] in $padded ? $pad : 0}]
        set width [expr {[$master getWidth] + 2 * $grow}]
        lassign [dict get $::first_spots $inst] x y
        set x [expr {$x - $grow}]
        set spot [nearest_spot $x $y $width $::site_cap [list $occupied $blocked]]
        set kind clear
        if {$spot eq ""} {
            set spot [nearest_spot $x $y $width [expr {10 * $::site_cap}] [list $occupied]]
            set kind free
        }
        if {$spot eq ""} {
            dict set ::site_notes $inst [list none 0]
            continue
        }
        lassign $spot spot_x spot_y orient
        $inst setLocation [expr {$spot_x + $grow}] $spot_y
        $inst setOrient $orient
        add_interval occupied $spot_y $spot_x [expr {$spot_x + $width}]
        dict set ::site_notes $inst [list $kind [expr {abs($spot_x - $x) + abs($spot_y - $y)}]]
    }
}

# Legalization
# Every frozen cell is locked, so only new cells move. Their sites are chosen
# clear first; the legalizer then only settles padding.
proc legalize {} {
    clear_sites
    set kept {}
    foreach inst [[block] getInsts] {
        if {[dict exists $::masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
legalize
check_placement -verbose

# Scan
# The new registers join the chain of the register file between two of its
# flops on clk, next to the new registers, in nearest-neighbour order.
set clock_port [env_setting ECO_CLOCK_PORT]
set chains_in [open [env_setting ECO_CHAINS_IN]]
set chain_lines [split [string trimright [read $chains_in] \n] \n]
close $chains_in
set members {}
foreach line $chain_lines {
    if {[regexp {^cell (\d+) (\d+) (\S+) (\S+)$} $line -> chain index clock name]} {
        dict lappend members $chain [list $clock $name]
    }
}
set sum_x 0
set sum_y 0
foreach register $added_registers {
    lassign [center $register] x y
    incr sum_x $x
    incr sum_y $y
}
set middle [list [expr {$sum_x / [llength $added_registers]}] [expr {$sum_y / [llength $added_registers]}]]
set best ""
set best_distance 1e30
dict for {chain list} $members {
    for {set index 0} {$index < [llength $list] - 1} {incr index} {
        lassign [lindex $list $index] clock_a name_a
        lassign [lindex $list [expr {$index + 1}]] clock_b name_b
        if {$clock_a ne $clock_port || $clock_b ne $clock_port} {
            continue
        }
        if {![string match {u_registers.*} $name_a] || ![string match {u_registers.*} $name_b]} {
            continue
        }
        set gap [expr {[distance [center [find_inst $name_a]] $middle] + [distance [center [find_inst $name_b]] $middle]}]
        if {$gap < $best_distance} {
            set best [list $chain $index $name_a $name_b]
            set best_distance $gap
        }
    }
}
if {$best eq ""} {
    error "eco_patch: no link between register-file flops on $clock_port"
}
lassign $best scan_chain scan_index name_a name_b
set first [find_inst $name_a]
set last [find_inst $name_b]

set order {}
set left $added_registers
set here [center $first]
while {[llength $left]} {
    set pick [lindex $left 0]
    foreach register $left {
        if {[distance [center $register] $here] < [distance [center $pick] $here]} {
            set pick $register
        }
    }
    lappend order $pick
    set left [lsearch -all -inline -not -exact $left $pick]
    set here [center $pick]
}

# The link keeps whatever the frozen chain had between the two flops up to
# the first new register; the last one drives the next flop directly.
set link_in [[$last findITerm SCD] getNet]
[$last findITerm SCD] disconnect
set previous $link_in
foreach register $order {
    [$register findITerm SCD] connect $previous
    set previous [output_net $register Q]
}
[$last findITerm SCD] connect $previous
puts "eco_patch: chain $scan_chain takes the new registers between $name_a and $name_b"

# Chain report in the format of the frozen one
set inserted [lmap register $order { list $clock_port [$register getName] }]
set list [dict get $members $scan_chain]
dict set members $scan_chain [linsert $list [expr {$scan_index + 1}] {*}$inserted]
set flops 0
set lockups 0
set lengths {}
set out [open [file join $report_dir scan_chains.txt] w]
puts $out "# chain flops lockups first last"
foreach chain [lsort -integer [dict keys $members]] {
    set list [dict get $members $chain]
    set chain_flops [lmap item $list { expr {[lindex $item 0] eq "lockup" ? [continue] : [lindex $item 1]} }]
    set chain_lockups [expr {[llength $list] - [llength $chain_flops]}]
    lappend lengths [llength $chain_flops]
    incr flops [llength $chain_flops]
    incr lockups $chain_lockups
    puts $out "chain $chain flops [llength $chain_flops] lockups $chain_lockups first [lindex $chain_flops 0] last [lindex $chain_flops end]"
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts $out [format "# spread %.4f over %d flops, %d lockup latches" [expr {double($longest - $shortest) / $longest}] $flops $lockups]
puts $out "# chain position clock cell"
foreach chain [lsort -integer [dict keys $members]] {
    set position 0
    foreach item [dict get $members $chain] {
        puts $out "cell $chain $position [lindex $item 0] [lindex $item 1]"
        incr position
    }
}
close $out

# Timing repair of the new logic
# Frozen cells, and the nets whose pins did not change, are held, so the
# repair sizes and buffers only the new logic and the nets it joins.
set before_repair [dict create]
foreach inst [[block] getInsts] {
    dict set before_repair [$inst getName] 1
}
set held {}
foreach inst [[block] getInsts] {
    if {[dict exists $masters [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
foreach net [[block] getNets] {
    set name [$net getName]
    if {[dict exists $pins $name] && [dict get $pins $name] == [llength [$net getITerms]]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
estimate_parasitics -placement
report_corners "placed, before repair" eco_repair.txt
repair_design -slew_margin [env_setting SLEW_MARGIN] -cap_margin [env_setting CAP_MARGIN]
repair_timing -setup -setup_margin [env_setting SETUP_MARGIN]
legalize
estimate_parasitics -placement
report_corners "placed, after repair" eco_repair.txt
foreach object $held {
    $object setDoNotTouch 0
}
foreach inst [[block] getInsts] {
    if {![dict exists $before_repair [$inst getName]]} {
        note added [$inst getName] [[$inst getMaster] getName] "timing repair of the new logic"
    }
}

# Timing of the new and touched endpoints
# Hold below the margin gets a delay cell ahead of the pin, as in the hold
# repair of the routed layout, where setup leaves room for it.
set timing_report eco_timing.txt
file delete -force [file join $report_dir $timing_report]
proc touched_pins {} {
    set names {}
    foreach register $::changed_registers {
        lappend names "[$register getName]/D"
    }
    foreach register $::added_registers {
        lappend names "[$register getName]/SCD"
    }
    lappend names "[$::last getName]/SCD"

    # Flops on the leaves that took new registers see their clock move
    foreach leaf [lsort -unique [dict values $::assignment]] {
        foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || $inst in $::added_registers || $inst in $::changed_registers} {
                continue
            }
            foreach pin {D SCD} {
                if {[$inst findITerm $pin] ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
                    lappend names "[$inst getName]/$pin"
                }
            }
        }
    }
    return [lsort -unique $names]
}
proc report_touched {title} {
    set out [open [file join $::report_dir $::timing_report] a]
    puts $out "== $title: new and touched endpoints (setup worst of slow scenes, hold worst of fast scenes)"
    foreach name [touched_pins] {
        set pin [get_pins $name]
        puts $out [format "%-48s setup %8.3f hold %8.3f" $name [get_property $pin slack_max] [get_property $pin slack_min]]
    }
    close $out
}
estimate_parasitics -placement
report_corners "placed, estimated" $timing_report
report_touched "placed, estimated"

set margin [env_setting HOLD_MARGIN]
set delay_cells 0
for {set round 0} {$round < 3} {incr round} {
    set inserted 0
    foreach name [touched_pins] {
        set pin [get_pins $name]
        set hold [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        if {$hold >= $margin} {
            continue
        }
        if {$setup < [env_setting ECO_SETUP_FLOOR]} {
            puts [format "eco_patch: %s hold %.3f setup %.3f, setup too small for a delay cell" $name $hold $setup]
            continue
        }
        set before [dict create]
        foreach inst [[block] getInsts] {
            dict set before $inst 1
        }
        insert_buffer -buffer_cell [env_setting ECO_DELAY_CELL] -load_pins $pin \
            -buffer_name ${prefix}hold -net_name ${prefix}hold
        foreach inst [[block] getInsts] {
            if {![dict exists $before $inst]} {
                note added [$inst getName] [[$inst getMaster] getName] [format "hold delay ahead of %s (hold %.3f ns)" $name $hold]
            }
        }
        incr inserted
        puts [format "eco_patch: delay cell ahead of %s, hold %.3f setup %.3f" $name $hold $setup]
    }
    if {!$inserted} {
        break
    }
    incr delay_cells $inserted
    legalize
    estimate_parasitics -placement
}
check_placement -verbose
report_corners "placed, after the delay cells" $timing_report
report_touched "placed, after $delay_cells delay cells"

# Names
# Cells and nets that the repair added take the prefix too.
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] && ![string match "${prefix}*" $name] && $inst ni $added_registers} {
        set note_index [lsearch -index 1 -exact $changes $name]
        $inst rename "${prefix}$name"
        if {$note_index >= 0} {
            lset changes $note_index 1 "${prefix}$name"
        }
    }
}
foreach net [[block] getNets] {
    set name [$net getName]
    if {![dict exists $pins $name] && ![string match "${prefix}*" $name]} {
        $net rename "${prefix}$name"
    }
}

# Sites of the new cells: clear, or only free, and how far from the first spot
set out [open [file join $report_dir eco_sites.txt] w]
puts $out "# cell master site displacement_um"
set counts [dict create clear 0 free 0 none 0]
foreach inst [[block] getInsts] {
    if {![dict exists $site_notes $inst]} {
        continue
    }
    set name [$inst getName]
    lassign [dict get $site_notes $inst] kind distance
    dict incr counts $kind
    puts $out [format "cell %s %s %s %.2f" $name [[$inst getMaster] getName] $kind [microns $distance]]
}
close $out
puts "eco_patch: new cells on clear sites [dict get $counts clear], on free sites only [dict get $counts free], unplaced [dict get $counts none]"

# Touched endpoints, for the reports of the later stages
set out [open [file join $report_dir eco_endpoints.txt] w]
foreach name [touched_pins] {
    puts $out "pin $name"
}
close $out

# Frozen cells: none may move, and only the swept ones may go
set moved {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [$inst getLocation] ne [dict get $places $name]} {
        lappend moved $name
    }
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
        note resized $name [[$inst getMaster] getName] "from [dict get $masters $name]"
    }
}
if {[llength $moved]} {
    error "eco_patch: [llength $moved] frozen cells moved, such as [lrange $moved 0 3]"
}
set swept [lmap change $changes { expr {[lindex $change 0] eq "removed" ? [lindex $change 1] : [continue]} }]
set lost {}
dict for {name master} $masters {
    if {[[block] findInst $name] eq "NULL" && $name ni $swept && ![string match {*fill*} $master]} {
        lappend lost $name
    }
}
if {[llength $lost]} {
    error "eco_patch: [llength $lost] frozen cells went without being swept, such as [lrange $lost 0 3]"
}

# Frozen pins that changed nets: the new wires enter the layout there
set changed_pins {}
set frozen_pins [dict create]
dict for {key name} $links {
    dict lappend frozen_pins $name $key
    lassign [split $key /] inst_name pin
    set inst [[block] findInst $inst_name]
    if {$inst eq "NULL"} {
        continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getName] ne $name} {
        lappend changed_pins $key
    }
}
foreach inst [[block] getInsts] {
    if {![dict exists $masters [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set key "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND} && ![dict exists $links $key]} {
            lappend changed_pins $key
        }
    }
}
set out [open [file join $report_dir eco_pins.txt] w]
puts $out "# frozen pins whose net changed"
foreach key [lsort -unique $changed_pins] {
    puts $out "pin $key"
}
close $out

# Nets whose pins changed lose their wires and are routed again. A frozen
# net that only gained pins keeps its wires where ECO_KEEP_WIRES is set, and
# the router adds the branches to the new pins.
proc only_gained {net} {
    foreach key [dict get $::frozen_pins [$net getName]] {
        lassign [split $key /] inst_name pin
        set inst [[block] findInst $inst_name]
        if {$inst eq "NULL" || [[$inst findITerm $pin] getNet] ne $net} {
            return 0
        }
    }
    return 1
}
set reroute {}
set kept_wires {}
foreach net [[block] getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $pins $name]} {
        lappend reroute [list $name new]
    } elseif {[dict get $pins $name] != [llength [$net getITerms]]} {
        set reason "pins [dict get $pins $name] to [llength [$net getITerms]]"
        if {[env_setting ECO_KEEP_WIRES] && [$net getWire] ne "NULL" && [dict exists $frozen_pins $name] && [only_gained $net]} {
            lappend kept_wires [list $name $reason]
            continue
        }
        lappend reroute [list $name $reason]
    } else {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set out [open $nets_report w]
puts $out "# net reason"
foreach line $reroute {
    puts $out "[lindex $line 0] [lindex $line 1]"
}
close $out
set out [open [file join $report_dir eco_kept_nets.txt] w]
puts $out "# net reason: frozen nets that only gained pins and keep their wires"
foreach line $kept_wires {
    puts $out "[lindex $line 0] [lindex $line 1]"
}
close $out
global_route -end_incremental -congestion_report_file [file join $report_dir congestion_eco.rpt]
global_connect

# Added cells are listed with their final master, after any resizing
set out [open $cells_report w]
puts $out "# kind name master reason"
set final_changes {}
foreach change $changes {
    lassign $change kind name master reason
    if {$kind eq "added"} {
        set inst [[block] findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set master [[$inst getMaster] getName]
    }
    lappend final_changes [list $kind $name $master $reason]
    puts $out "$kind $name $master $reason"
}
close $out
set changes $final_changes
set counts [dict create added 0 removed 0 resized 0]
foreach change $changes {
    dict incr counts [lindex $change 0]
}
set out [open [file join $report_dir eco_summary.txt] w]
puts $out "cells added [dict get $counts added], removed [dict get $counts removed], resized [dict get $counts resized], frozen cells moved [llength $moved]"
puts $out "nets rerouted [llength $reroute], nets that keep their wires and gain pins [llength $kept_wires]"
close $out
puts "eco_patch: [dict get $counts added] cells added, [dict get $counts removed] removed, [llength $reroute] nets to route again"

save_stage
