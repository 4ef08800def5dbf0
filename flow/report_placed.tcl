# Placed design: cell counts, utilization and timing at the slow corner

source [file join [file dirname [info script]] setup.tcl]
load_design
load_constraints
estimate_parasitics -placement

set report [open [file join $report_dir placed.txt] w]

# Cells and utilization
# Utilization counts standard cells with taps, and macros, over the core.
set cells 0
set taps 0
set macros 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        incr taps
        set tap_area [expr {$tap_area + $area}]
    } elseif {[$master isFiller]} {
        continue
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [[block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts $report [format "placed cells %d (area %.0f um2), taps %d (%.0f um2), macros %d (%.0f um2)" \
    $cells $cell_area $taps $tap_area $macros $macro_area]
puts $report [format "core %.2f x %.2f um, utilization %.1f%%" [microns [$core dx]] [microns [$core dy]] \
    [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

# Timing
puts $report [format "worst setup slack %.3f ns, total negative slack %.3f ns" \
    [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $report ""

# Worst path of each unit, by the register or macro that ends it
set ends {}
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    set name [get_full_name $pin]
    if {[regexp {^\\?(u_[A-Za-z0-9_]+)} $name -> unit]} {
        dict lappend ends $unit $pin
    } else {
        dict lappend ends top $pin
    }
}
puts $report [format "%-24s %10s  %s" unit slack endpoint]
dict for {unit pins} [lsort -stride 2 -index 0 $ends] {
    set paths [find_timing_paths -path_delay max -to $pins -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        continue
    }
    set path [lindex $paths 0]
    puts $report [format "%-24s %10.3f  %s" $unit [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
}
puts $report ""
close $report

report_worst_slack -max -digits 3 >> [file join $report_dir placed.txt]
report_tns -digits 3 >> [file join $report_dir placed.txt]
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3 >> [file join $report_dir placed.txt]
dict for {unit pins} [lsort -stride 2 -index 0 $ends] {
    report_checks -path_delay max -to $pins -group_path_count 1 -digits 3 >> [file join $report_dir placed_units.txt]
}
set report [open [file join $report_dir placed.txt]]
puts [read $report]
close $report
