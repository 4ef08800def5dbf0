# CI checks on the placed design: constraints, macros, supply pins

source [file join [file dirname [info script]] setup.tcl]
load_design

set failures {}
proc fail {rule message} {
    lappend ::failures "$rule: $message"
    puts "FAIL $rule: $message"
}

# Constraints that match nothing
# While the SDC is read, every query must find something for each of its
# patterns, unless it asks for -quiet.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command checked_$command
    proc $command {args} [string map [list COMMAND $command] {
        set options {}
        set patterns {}
        set flags {-hierarchical -hier -quiet -regexp -nocase}
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            if {[string match -* $word]} {
                lappend options $word
                if {$word ni $flags} {
                    incr index
                    lappend options [lindex $args $index]
                }
            } else {
                lappend patterns $word
            }
        }
        set found [checked_COMMAND {*}$args]
        if {"-quiet" ni $options} {
            foreach pattern [concat {*}$patterns] {
                if {![llength [checked_COMMAND {*}$options $pattern]]} {
                    lappend ::unmatched "COMMAND $pattern"
                }
            }
        }
        return $found
    }]
}
load_constraints
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command {}
    rename checked_$command $command
}
foreach item $unmatched {
    fail sdc "$item matches nothing"
}

# Unconstrained endpoints
with_output_to_variable text [list check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]
foreach line [split $text "\n"] {
    if {[string trim $line] ne ""} {
        fail check_setup [string trim $line]
    }
}

# Macro placement
# Every SRAM is fixed inside the core, on the manufacturing grid, clear of
# the others, in an orientation that faces its read port to the channel.
set core [[block] getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail macro "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail macro "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        fail macro "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX R90}} {
        fail macro "$name has orientation [$inst getOrient]"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            fail macro "$name overlaps $other"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $boxes]} {
    fail macro "no SRAM found"
}

# Supply pins
set open 0
foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            if {$open < 20} {
                fail supply "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
            }
            incr open
        }
    }
}
if {$open >= 20} {
    fail supply "$open supply pins in all are not connected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail supply "$net grid: $message"
    }
}

set summary [open [file join $report_dir ci_checks.txt] w]
if {[llength $failures]} {
    puts $summary "[llength $failures] failures"
    foreach failure $failures {
        puts $summary $failure
    }
    close $summary
    file rename -force [file join $report_dir ci_checks.txt] [file join $report_dir ci_checks.failed]
    exit 1
}
puts $summary "flow checks passed: constraints, endpoints, macros, supply pins"
close $summary
puts "flow checks passed"
