# Metal-only change on the routed database: spare cells rewired, no cell added, moved or resized

source [file join [file dirname [info script]] route_setup.tcl]
load_design
load_constraints

# Frozen state
set places [dict create]
foreach inst [[block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins [dict create]
foreach net [[block] getNets] {
    set keys {}
    foreach iterm [$net getITerms] {
        lappend keys "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $keys]
}

global_route -start_incremental

# Change list
set gates {}
set moves {}
set handle [open [env_setting SPARE_CHANGE]]
foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        gate {
            set links {}
            foreach word [lrange $words 3 end] {
                if {![regexp {^([^=]+)=(\S+)$} $word -> pin net]} {
                    error "spare_rewire: no PIN=NET in '$word'"
                }
                lappend links $pin $net
            }
            lappend gates [list [lindex $words 1] [lindex $words 2] $links]
        }
        pin {
            lappend moves [lrange $words 1 2]
        }
        default {
            error "spare_rewire: unknown line '$line'"
        }
    }
}
close $handle

proc find_net {name} {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $net setSigType SIGNAL
    }
    return $net
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Spare choice
# Each gate takes the free spare of its master nearest to the mean place of
# the cells already on its nets, in the order of the list, so that a gate
# fed by earlier ones lands next to them. Tie cells do not count.
proc anchor {links} {
    set xs {}
    set ys {}
    foreach {pin name} $links {
        set net [[block] findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq [env_setting SPARE_TIE_CELL]} {
                continue
            }
            lassign [center $inst] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        return {}
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "spare_rewire: [$inst getName] has no output"
}

set used [dict create]
set chosen {}
foreach gate $gates {
    lassign $gate label master links
    set spot [anchor $links]
    if {$spot eq ""} {
        error "spare_rewire: gate $label has no placed cell on its nets"
    }
    lassign $spot ax ay
    set best ""
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name] || [[$inst getMaster] getName] ne $master || [dict exists $used $name]} {
            continue
        }
        if {[[output_iterm $inst] getNet] ne "NULL"} {
            continue
        }
        lassign [center $inst] x y
        set distance [expr {abs($x - $ax) + abs($y - $ay)}]
        if {$best eq "" || $distance < [lindex $best 1] || ($distance == [lindex $best 1] && $name < [[lindex $best 0] getName])} {
            set best [list $inst $distance]
        }
    }
    if {$best eq ""} {
        error "spare_rewire: no free spare $master for $label"
    }
    lassign $best inst distance
    dict set used [$inst getName] 1
    lappend chosen [list $label $inst $distance $ax $ay]

    # A spare may not be touched by the optimizing stages, so it is let go
    # for the rewiring and held again after it.
    $inst setDoNotTouch 0
    foreach {pin name} $links {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "spare_rewire: $master has no pin $pin"
        }
        set net [find_net $name]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            $old setDoNotTouch 0
        }
        $iterm disconnect
        $iterm connect $net
    }
    $inst setDoNotTouch 1
}
foreach move $moves {
    lassign $move key name
    set cut [string last / $key]
    set inst [[block] findInst [string range $key 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
        error "spare_rewire: no cell for $key"
    }
    set iterm [$inst findITerm [string range $key [expr {$cut + 1}] end]]
    $iterm disconnect
    $iterm connect [find_net $name]
}

# The met1 blockage over each used output goes, so that its net can reach it
set metal1 [[[ord::get_db] getTech] findLayer met1]
set lifted 0
foreach item $chosen {
    set out_box [[output_iterm [lindex $item 1]] getBBox]
    foreach obstruction [[block] getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne $metal1} {
            continue
        }
        if {[$box xMin] < [$out_box xMax] && [$box xMax] > [$out_box xMin]
            && [$box yMin] < [$out_box yMax] && [$box yMax] > [$out_box yMin]} {
            odb::dbObstruction_destroy $obstruction
            incr lifted
        }
    }
}
if {$lifted != [llength $chosen]} {
    error "spare_rewire: $lifted output blockages lifted for [llength $chosen] spares"
}

# Changed nets: new, or with other pins than in 2.0. A net that only gained
# pins keeps its wires and gets branches, and every other changed net is
# routed again from nothing.
set changed {}
set kept {}
foreach net [[block] getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set keys {}
    foreach iterm [$net getITerms] {
        lappend keys "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set keys [lsort $keys]
    if {![dict exists $pins $name]} {
        lappend changed [list $name new [llength $keys]]
        continue
    }
    set before [dict get $pins $name]
    if {$before eq $keys} {
        continue
    }
    set lost [llength [lmap key $before { expr {$key in $keys ? [continue] : $key} }]]
    set gained [llength [lmap key $keys { expr {$key in $before ? [continue] : $key} }]]
    if {!$lost && [$net getWire] ne "NULL"} {
        lappend kept [list $name "gains $gained"]
        continue
    }
    lappend changed [list $name "loses $lost gains $gained" [llength $keys]]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file [file join $report_dir congestion_spares.rpt]

# Nothing but connections may differ from 2.0
set count 0
foreach inst [[block] getInsts] {
    set name [$inst getName]
    incr count
    if {![dict exists $places $name]} {
        error "spare_rewire: $name is a new cell"
    }
    lassign [dict get $places $name] master location orient
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        error "spare_rewire: $name changed master or place"
    }
}
if {$count != [dict size $places]} {
    error "spare_rewire: [expr {[dict size $places] - $count}] cells removed"
}

# Reports
set out [open [file join $report_dir spares_used.txt] w]
puts $out "# gate spare master x y distance_um (from the mean place of the cells on its nets)"
foreach item $chosen {
    lassign $item label inst distance
    lassign [center $inst] x y
    puts $out [format "%s %s %s %.2f %.2f %.1f" $label [$inst getName] [[$inst getMaster] getName] \
        [microns $x] [microns $y] [microns $distance]]
}
close $out
set out [open [file join $report_dir spare_nets.txt] w]
puts $out "# net change pins"
foreach item $changed {
    lassign $item name reason count
    puts $out "$name routed again: $reason, $count pins"
}
foreach item $kept {
    lassign $item name reason
    puts $out "$name keeps its wires: $reason"
}
close $out
puts "spare_rewire: [llength $chosen] spares used, $lifted blockages lifted, [llength $changed] nets routed again, [llength $kept] nets keep their wires"

write_verilog -remove_cells [env_setting FILL_CELLS] [file join $layout_dir $stage.v]
save_stage
