# Spare cells: groups of gates and one flop for later metal-only fixes

source [file join [file dirname [info script]] setup.tcl]
load_design

set db [ord::get_db]
set site_width 0.46
set row_height 2.72

foreach inst [[block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        error "spare_cells: [$inst getName] is already in the design"
    }
}

# Group contents
# Inputs are tied low through the group's tie cell, and the flop's reset is
# held inactive from its high output. The flop is placed with room for its
# scan twin, which the scan swap puts in its place.
set tie_master [$db findMaster [env_setting SPARE_TIE_CELL]]
set group_masters {}
foreach name [env_setting SPARE_GROUP_CELLS] {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "spare_cells: no cell $name"
    }
    lappend group_masters $master
}

proc is_flop {master} {
    return [regexp {__df} [$master getName]]
}

proc placed_width {master} {
    set width [microns [$master getWidth]]
    if {[is_flop $master]} {
        regexp {^(sky130_fd_sc_hd__)(df[a-z]+_\d+)$} [$master getName] -> prefix base
        set twin [[ord::get_db] findMaster "${prefix}s$base"]
        if {$twin eq "NULL"} {
            error "spare_cells: [$master getName] has no scan twin"
        }
        set width [microns [$twin getWidth]]
    }
    return $width
}

# Logic density from a trial placement
# The logic is placed once without spares, and its cell area per spot
# decides where the groups go. The trial places are dropped afterwards, so
# the logic's own global placement starts as before.
set unplaced {}
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} {
        lappend unplaced $inst
    }
}
global_placement -density [env_setting PLACE_DENSITY]

set core [[block] getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]

# Spots form a regular grid, two to a side of the area that one group
# serves on average.
set group_area [env_setting SPARE_GROUP_AREA]
set spot_pitch [expr {sqrt($group_area) / 2}]
set columns [expr {int(ceil(($core_ux - $core_lx) / $spot_pitch))}]
set spot_rows [expr {int(ceil(($core_uy - $core_ly) / $spot_pitch))}]

proc spot_of {x y} {
    set column [expr {min($::columns - 1, int(($x - $::core_lx) / $::spot_pitch))}]
    set row [expr {min($::spot_rows - 1, int(($y - $::core_ly) / $::spot_pitch))}]
    return [list $column $row]
}

set logic_area {}
set unit_area {}
set total_logic 0.0
foreach inst $unplaced {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set spot [spot_of $x $y]
    dict set logic_area $spot [expr {[dict exists $logic_area $spot] ? [dict get $logic_area $spot] + $area : $area}]
    set unit [lindex [split [string map {\\ ""} [$inst getName]] "./"] 0]
    dict set unit_area $spot $unit [expr {[dict exists $unit_area $spot $unit] ? [dict get $unit_area $spot $unit] + $area : $area}]
    set total_logic [expr {$total_logic + $area}]
}

foreach inst $unplaced {
    $inst setPlacementStatus NONE
    $inst setLocation 0 0
}

# Number of groups
# One group serves SPARE_GROUP_AREA of standard-cell rows.
set row_area 0.0
foreach row [[block] getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set group_count [expr {int(round($row_area / $group_area))}]
puts [format "spare_cells: %.3f mm2 of rows, %d groups, logic %.3f mm2 in the trial placement" \
    [expr {$row_area / 1e6}] $group_count [expr {$total_logic / 1e6}]]

# Spots by share of the logic
# Each spot takes its share of the groups by its logic area, largest
# remainder first, and at most one group, so dense areas get a group on
# every spot and sparse ones on fewer.
set shares {}
dict for {spot area} $logic_area {
    lappend shares [list $spot [expr {$group_count * $area / $total_logic}]]
}
set chosen {}
set assigned 0
foreach item [lsort -real -decreasing -index 1 $shares] {
    if {[lindex $item 1] >= 1.0} {
        lappend chosen [lindex $item 0]
        incr assigned
    }
}
foreach item [lsort -real -decreasing -index 1 $shares] {
    if {$assigned >= $group_count} {
        break
    }
    if {[lindex $item 1] < 1.0} {
        lappend chosen [lindex $item 0]
        incr assigned
    }
}
set chosen [lrange $chosen 0 [expr {$group_count - 1}]]

# Keep-outs
# Groups stay clear of placed cells (macros, taps), every placement
# blockage (strips, SRAM gaps, bus corridor) and the bus stage regions.
# They are kept by row, as x ranges.
set keepouts {}
proc keep_out {lx ly ux uy} {
    set first [expr {int(floor(($ly - $::core_ly) / $::row_height + 1e-6))}]
    set last [expr {int(ceil(($uy - $::core_ly) / $::row_height - 1e-6)) - 1}]
    for {set row $first} {$row <= $last} {incr row} {
        dict lappend ::keepouts $row [list $lx $ux]
    }
}
proc keep_out_box {box} {
    keep_out [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] ne "NONE"} {
        keep_out_box [$inst getBBox]
    }
}
foreach blockage [[block] getBlockages] {
    keep_out_box [$blockage getBBox]
}
foreach region [[block] getRegions] {
    foreach box [$region getBoundaries] {
        keep_out_box $box
    }
}

proc overlaps {lx y ux} {
    set row [expr {int(round(($y - $::core_ly) / $::row_height))}]
    if {![dict exists $::keepouts $row]} {
        return 0
    }
    foreach range [dict get $::keepouts $row] {
        lassign $range bx0 bx1
        if {$lx < $bx1 - 1e-6 && $ux > $bx0 + 1e-6} {
            return 1
        }
    }
    return 0
}

# Rows by their lower edge, each with its segments
set rows_at {}
foreach row [[block] getRows] {
    set box [$row getBBox]
    dict lappend rows_at [format %.3f [microns [$box yMin]]] \
        [list [microns [$box xMin]] [microns [$box xMax]] [$row getOrient]]
}

# Packing
# The group fills two adjacent rows from a start on the site grid: the
# first row takes the flop and the larger gates, the second the tie cell
# and the rest. Each cell takes the first free sites at or after the
# previous one, and the group must stay within SPARE_GROUP_SPAN.
set tie_padding [expr {[env_setting TIE_PADDING] * $site_width}]
set span [env_setting SPARE_GROUP_SPAN]
set split_width 0.0
foreach master $group_masters {
    set split_width [expr {$split_width + [placed_width $master]}]
}
set first_row {}
set second_row [list $tie_master]
set filled 0.0
foreach master [lsort -command {apply {{a b} {
    expr {[placed_width $b] > [placed_width $a] ? 1 : ([placed_width $b] < [placed_width $a] ? -1 : 0)}
}}} $group_masters] {
    if {$filled < $split_width / 2} {
        lappend first_row $master
        set filled [expr {$filled + [placed_width $master]}]
    } else {
        lappend second_row $master
    }
}

proc pack_row {y start masters} {
    if {![dict exists $::rows_at [format %.3f $y]]} {
        return ""
    }
    set segments [dict get $::rows_at [format %.3f $y]]
    set cursor $start
    set places {}
    foreach master $masters {
        set width [placed_width $master]
        set pad [expr {[regexp {__conb} [$master getName]] ? $::tie_padding : 0.0}]
        set found 0
        while {$cursor + $width + 2 * $pad <= $start + $::span} {
            set lx [expr {$cursor + $pad}]
            set ux [expr {$lx + $width}]
            set inside ""
            foreach segment $segments {
                lassign $segment sx0 sx1 orient
                if {$cursor >= $sx0 - 1e-6 && $ux + $pad <= $sx1 + 1e-6} {
                    set inside $orient
                }
            }
            if {$inside ne "" && ![overlaps $cursor $y [expr {$ux + $pad}]]} {
                lappend places [list $master $lx $y $inside]
                set cursor [expr {$ux + $pad}]
                set found 1
                break
            }
            set cursor [expr {$cursor + $::site_width}]
        }
        if {!$found} {
            return ""
        }
    }
    return $places
}

proc place_group {x y} {
    set base_y [expr {$::core_ly + round(($y - $::core_ly) / $::row_height) * $::row_height}]
    set start_x [expr {$::core_lx + round(($x - $::span / 2 - $::core_lx) / $::site_width) * $::site_width}]
    for {set step 0} {$step < 40} {incr step} {
        foreach direction {1 -1} {
            set row_y [expr {$base_y + $direction * $step * $::row_height}]
            foreach shift {0 1 -1 2 -2} {
                set sx [expr {$start_x + $shift * $::span}]
                set lower [pack_row $row_y $sx $::first_row]
                if {$lower eq ""} {
                    continue
                }
                set upper [pack_row [expr {$row_y + $::row_height}] $sx $::second_row]
                if {$upper ne ""} {
                    return [concat $lower $upper]
                }
            }
        }
    }
    return ""
}

# Output spot
# The blockage over an open output is a square of SPARE_BLOCKAGE um on the
# point of the pin's li1 that lies farthest from the cell's other signal
# pins, so that the tie net still reaches every input. It keeps clear of
# the supply rails.
set blockage_half [expr {[env_setting SPARE_BLOCKAGE] / 2}]
proc pin_rects {master pin} {
    set rects {}
    set mterm [$master findMTerm $pin]
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "li1"} {
                lappend rects [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
            }
        }
    }
    return $rects
}

proc output_spot {master pin} {
    set others {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getName] ne $pin} {
            lappend others {*}[pin_rects $master [$mterm getName]]
        }
    }
    set margin 0.085
    set low [expr {0.38 + $::blockage_half}]
    set high [expr {$::row_height - $low}]
    set best ""
    set best_distance -1
    foreach rect [pin_rects $master $pin] {
        lassign $rect x0 y0 x1 y1
        for {set x [expr {$x0 + $margin}]} {$x <= $x1 - $margin + 1e-6} {set x [expr {$x + 0.05}]} {
            for {set y [expr {max($y0 + $margin, $low)}]} {$y <= min($y1 - $margin, $high) + 1e-6} {set y [expr {$y + 0.05}]} {
                set distance 1e9
                foreach other $others {
                    lassign $other ox0 oy0 ox1 oy1
                    set dx [expr {max(0.0, max($ox0 - $x, $x - $ox1))}]
                    set dy [expr {max(0.0, max($oy0 - $y, $y - $oy1))}]
                    set distance [expr {min($distance, hypot($dx, $dy))}]
                }
                if {$distance > $best_distance} {
                    set best [list $x $y]
                    set best_distance $distance
                }
            }
        }
    }
    if {$best eq ""} {
        error "spare_cells: no spot on [$master getName]/$pin for a blockage"
    }
    return $best
}

# Groups
set clock_net [[[block] findBTerm clk] getNet]
set metal1 [[$db getTech] findLayer met1]
set groups {}
set index 0
foreach spot [lsort -dictionary $chosen] {
    lassign $spot column row
    set x [expr {$core_lx + ($column + 0.5) * $spot_pitch}]
    set y [expr {$core_ly + ($row + 0.5) * $spot_pitch}]
    set places [place_group $x $y]
    if {$places eq ""} {
        error "spare_cells: no room for a group near ($x, $y)"
    }

    set prefix [format "spare_%02d" $index]
    set low [odb::dbNet_create [block] "${prefix}_low"]
    set high [odb::dbNet_create [block] "${prefix}_high"]
    set count 0
    set names {}
    set xs {}
    set ys {}
    foreach place $places {
        lassign $place master lx ly orient
        if {$master eq $tie_master} {
            set name "${prefix}_tie"
        } else {
            set name [format "%s_%s_%d" $prefix [regsub {^sky130_fd_sc_hd__} [$master getName] ""] $count]
            incr count
        }
        set inst [odb::dbInst_create [block] $master $name]
        $inst setOrient $orient
        $inst setLocation [dbu $lx] [dbu $ly]
        $inst setPlacementStatus FIRM
        keep_out $lx $ly [expr {$lx + [placed_width $master]}] [expr {$ly + $row_height}]
        lappend xs $lx
        lappend ys $ly

        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [$mterm getName]
            if {$master eq $tie_master} {
                $iterm connect [expr {$pin eq "HI" ? $high : $low}]
            } elseif {[$mterm getIoType] eq "INPUT"} {
                if {$pin eq "CLK"} {
                    $iterm connect $clock_net
                } elseif {$pin eq "RESET_B"} {
                    $iterm connect $high
                } else {
                    $iterm connect $low
                }
            } elseif {![is_flop $master]} {
                # Other nets' met1 stays off one spot of the open output, so
                # that a fix can reach it without moving sound wires.
                lassign [output_spot $master $pin] spot_x spot_y
                set center_x [expr {$lx + $spot_x}]
                set center_y [expr {$orient eq "MX" ? $ly + $row_height - $spot_y : $ly + $spot_y}]
                odb::dbObstruction_create [block] $metal1 \
                    [dbu [expr {$center_x - $blockage_half}]] [dbu [expr {$center_y - $blockage_half}]] \
                    [dbu [expr {$center_x + $blockage_half}]] [dbu [expr {$center_y + $blockage_half}]]
            }
        }

        # The flop stays free for the clock tree builder, which refuses a
        # sink that may not be touched.
        if {![is_flop $master]} {
            $inst setDoNotTouch 1
        }
        lappend names [$master getName]
    }

    # Region and the unit with most logic on the spot, for the report
    set units [dict get $unit_area $spot]
    set main_unit [lindex [lsort -real -decreasing -stride 2 -index 1 $units] 0]
    lappend groups [list $prefix [llength $places] [format %.2f [tcl::mathfunc::min {*}$xs]] \
        [format %.2f [tcl::mathfunc::min {*}$ys]] $main_unit [format %.0f [dict get $logic_area $spot]]]
    incr index
}
global_connect

# Report
set report [open [file join $report_dir spare_groups.txt] w]
puts $report "# group cells x y unit logic_um2"
foreach group $groups {
    puts $report "group [join $group]"
}
puts $report "# cells of a group: [lmap master [concat [list $tie_master] $group_masters] { $master getName }]"
set spares [expr {$index * ([llength $group_masters] + 1)}]
puts $report [format "# %d groups, %d spare cells, logic %.0f um2 in the trial placement" $index $spares $total_logic]
close $report
puts "spare_cells: $index groups of [expr {[llength $group_masters] + 1}] cells, $spares in all"

save_stage
