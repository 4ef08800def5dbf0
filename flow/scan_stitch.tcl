# Scan stitching by location: eight balanced chains, lockup latches between clocks

source [file join [file dirname [info script]] setup.tcl]
load_design

set db [ord::get_db]
set chain_count [env_setting SCAN_CHAINS]
set lockup_master [$db findMaster [env_setting LOCKUP_CELL]]

# Clock of each scan flop
# The clock pin is traced back through buffers, inverters and clock gates
# to its port.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        return $bterm
    }
    return ""
}

proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        if {[string match "*dbBTerm*" $driver]} {
            return [$driver getName]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(s?dlclkp|clkbuf|buf|clkinv|inv|clkdlybuf)} $master]} {
            set input [expr {[regexp {dlclkp} $master] ? "CLK" : "A"}]
            set net [[$inst findITerm $input] getNet]
            if {$net eq "NULL"} {
                return ""
            }
            continue
        }
        return ""
    }
    return ""
}

set flops {}
foreach inst [[block] getInsts] {
    if {[regexp {__sdf} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set domain {}
set place {}
foreach flop $flops {
    set clock_net [[$flop findITerm CLK] getNet]
    set root [expr {$clock_net eq "NULL" ? "" : [clock_root $clock_net]}]
    if {$root eq ""} {
        error "scan_stitch: no clock port found for [$flop getName]"
    }
    dict set domain $flop $root
    set box [$flop getBBox]
    dict set place $flop [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set sizes {}
foreach flop $flops {
    dict incr sizes [dict get $domain $flop]
}
set main_clock [lindex [lsort -integer -decreasing -stride 2 -index 1 $sizes] 0]
puts "scan_stitch: [llength $flops] scan flops by clock: $sizes"

# Synchronizers
# A flop whose output feeds only the data pin of the next flop of its clock
# keeps that flop right behind it in the chain when the pair is close, or
# when its own data comes from the other clock or a tie (a synchronizer's
# first stage). So no chain ends on a first stage, and no first stage feeds
# a third flop.
proc data_source_clock {flop} {
    set net [[$flop findITerm D] getNet]
    if {$net eq "NULL"} {
        return tie
    }
    set driver [driver_of $net]
    if {$driver eq "" || [string match "*dbBTerm*" $driver]} {
        return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__conb} $master]} {
        return tie
    }
    if {[dict exists $::domain $inst]} {
        return [dict get $::domain $inst]
    }
    return ""
}

set follower {}
set leader {}
foreach flop $flops {
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
    }
    set sinks [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $sinks] != 1} {
        continue
    }
    set sink [lindex $sinks 0]
    set next [$sink getInst]
    if {[[$sink getMTerm] getName] ne "D" || ![dict exists $domain $next] || [dict exists $leader $next]} {
        continue
    }
    if {[dict get $domain $next] ne [dict get $domain $flop]} {
        continue
    }
    lassign [dict get $place $flop] x0 y0
    lassign [dict get $place $next] x1 y1
    set source [data_source_clock $flop]
    set foreign [expr {$source eq "tie" || ($source ne "" && $source ne [dict get $domain $flop])}]
    if {$foreign || abs($x1 - $x0) + abs($y1 - $y0) < 50} {
        dict set follower $flop $next
        dict set leader $next $flop
    }
}

# Units: runs of flops that stay together, placed by their first flop
set units {}
foreach flop $flops {
    if {[dict exists $leader $flop]} {
        continue
    }
    set unit [list $flop]
    set last $flop
    while {[dict exists $follower $last]} {
        set last [dict get $follower $last]
        lappend unit $last
    }
    lappend units $unit
}
puts "scan_stitch: [llength $units] units, [dict size $follower] flops kept behind their source"

# Chains
# The core is cut into vertical stripes with equal flop counts, one chain
# per stripe from west to east, matching the scan pins on the south edge.
set ordered [lsort -real -command {apply {{a b} {
    set xa [lindex [dict get $::place [lindex $a 0]] 0]
    set xb [lindex [dict get $::place [lindex $b 0]] 0]
    expr {$xa < $xb ? -1 : ($xa > $xb ? 1 : 0)}
}}} $units]
set total [llength $flops]
set stripes {}
set current {}
set count 0
set chain 0
foreach unit $ordered {
    set size [llength $unit]
    set boundary [expr {double($total) * ($chain + 1) / $chain_count}]
    if {$chain < $chain_count - 1 && abs($count + $size - $boundary) > abs($count - $boundary) && $count >= $boundary - $size} {
        lappend stripes $current
        set current {}
        incr chain
    }
    lappend current $unit
    incr count $size
}
lappend stripes $current
if {[llength $stripes] != $chain_count} {
    error "scan_stitch: [llength $stripes] stripes for $chain_count chains"
}

# Order inside a stripe: north along its west half, south along its east
# half, in bands of 30 um walked alternately east and west.
proc serpentine {units north} {
    set band 30.0
    set keyed {}
    foreach unit $units {
        lassign [dict get $::place [lindex $unit 0]] x y
        set row [expr {int(floor($y / $band))}]
        set along [expr {$row % 2 ? -$x : $x}]
        set across [expr {$north ? $row : -$row}]
        lappend keyed [list $across $along $unit]
    }
    return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }]
}

proc flatten_units {units} {
    set flops {}
    foreach unit $units {
        lappend flops {*}$unit
    }
    return $flops
}

set chains {}
foreach stripe $stripes {
    set main {}
    set other {}
    foreach unit $stripe {
        if {[dict get $domain [lindex $unit 0]] eq $main_clock} {
            lappend main $unit
        } else {
            dict lappend other [dict get $domain [lindex $unit 0]] $unit
        }
    }
    set xs [lsort -real [lmap unit $main { lindex [dict get $place [lindex $unit 0]] 0 }]]
    set split [lindex $xs [expr {[llength $xs] / 2}]]
    set west [lmap unit $main { expr {[lindex [dict get $place [lindex $unit 0]] 0] < $split ? $unit : [continue]} }]
    set east [lmap unit $main { expr {[lindex [dict get $place [lindex $unit 0]] 0] >= $split ? $unit : [continue]} }]
    set order [concat [serpentine $west 1] [serpentine $east 0]]

    # Flops of another clock join as one run, next to the nearest flop of
    # the chain, but never at its end.
    dict for {clock group} $other {
        set xsum 0.0
        set ysum 0.0
        foreach unit $group {
            lassign [dict get $place [lindex $unit 0]] x y
            set xsum [expr {$xsum + $x}]
            set ysum [expr {$ysum + $y}]
        }
        set cx [expr {$xsum / [llength $group]}]
        set cy [expr {$ysum / [llength $group]}]
        set best 0
        set best_distance 1e30
        for {set index 0} {$index < [llength $order] - 1} {incr index} {
            lassign [dict get $place [lindex $order $index 0]] x y
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        set order [linsert $order [expr {$best + 1}] {*}[serpentine $group 1]]
    }
    lappend chains [flatten_units $order]
}

# Wiring
proc port_net {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# The RTL ties scan_out low. The tie and its net go once the port is moved
# to the chain's last flop.
proc drive_port {name net} {
    set bterm [[block] findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        set loads [lmap iterm [$old getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {![llength $loads] && ![llength [$old getBTerms]]} {
            foreach iterm [$old getITerms] {
                set inst [$iterm getInst]
                set used [lmap other [$inst getITerms] {
                    expr {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" && [$other getNet] ne $old ? $other : [continue]}
                }]
                if {[regexp {__conb} [[$inst getMaster] getName]] && ![llength $used]} {
                    odb::dbInst_destroy $inst
                }
            }
            odb::dbNet_destroy $old
        }
    }
    $bterm connect $net
}

set lockups 0
set summary {}
set listing {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set previous [port_net "scan_in\[$chain\]"]
    set previous_clock ""
    set previous_flop ""
    set chain_lockups 0
    set position 0
    foreach flop $members {
        set clock [dict get $domain $flop]
        if {$previous_clock ne "" && $clock ne $previous_clock} {
            # A negative-level latch on the launching clock holds the data
            # through that clock's high phase, so the shift does not race
            # into the other domain.
            set name "scan_lockup_${chain}_$chain_lockups"
            set latch [odb::dbInst_create [block] $lockup_master $name]
            $latch setLocation {*}[$previous_flop getLocation]
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
            set previous [output_net $latch Q]
            lappend listing [list $chain $position lockup $name]
            incr position
            incr chain_lockups
        }
        [$flop findITerm SCD] connect $previous
        lappend listing [list $chain $position $clock [$flop getName]]
        incr position
        set previous [output_net $flop Q]
        set previous_clock $clock
        set previous_flop $flop
    }
    drive_port "scan_out\[$chain\]" $previous
    incr lockups $chain_lockups
    lappend summary [list $chain [llength $members] $chain_lockups [[lindex $members 0] getName] [$previous_flop getName]]
}
global_connect

# Report
set lengths [lmap line $summary { lindex $line 1 }]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {double($longest - $shortest) / $longest}]
set report [open [file join $report_dir scan_chains.txt] w]
puts $report "# chain flops lockups first last"
foreach line $summary {
    puts $report "chain [lindex $line 0] flops [lindex $line 1] lockups [lindex $line 2] first [lindex $line 3] last [lindex $line 4]"
}
puts $report [format "# spread %.4f over %d flops, %d lockup latches" $spread $total $lockups]
puts $report "# chain position clock cell"
foreach line $listing {
    puts $report "cell [join $line]"
}
close $report
puts [format "scan_stitch: %d chains of %d to %d flops (spread %.1f%%), %d lockup latches" \
    $chain_count $shortest $longest [expr {100 * $spread}] $lockups]
if {$spread > [env_setting SCAN_BALANCE]} {
    error "scan_stitch: chains differ by more than [env_setting SCAN_BALANCE]"
}

save_stage
