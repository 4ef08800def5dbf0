# Final database, DEF and netlists, then extraction and timing in every scene

source [file join [file dirname [info script]] route_setup.tcl]
load_design
load_constraints

# Written before extraction, which drops the router's patches
set base [file join $layout_dir $stage]
write_db $base.odb
write_def $base.def
write_verilog -remove_cells [env_setting FILL_CELLS] $base.v
write_verilog -include_pwr_gnd $base.pg.v

# Parasitics per corner from the kit's RC rules
foreach corner {slow typical fast} rules [list [env_setting RC_RULES_SLOW] [env_setting RC_RULES_TYPICAL] \
                                             [env_setting RC_RULES_FAST]] {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $base.$corner.spef
}
foreach scene [scenes] {
    read_spef -corner $scene $base.[lindex [split $scene _] 0].spef
}

# Summary
set report [file join $report_dir final.txt]
file delete -force $report
set cells 0
set taps 0
set fill 0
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
        incr fill
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [[block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set out [open $report w]
puts $out [format "cells %d (area %.0f um2), taps %d, fillers %d, macros %d" $cells $cell_area $taps $fill $macros]
puts $out [format "utilization %.1f%% (cells, taps and macros over the core)" \
    [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
close $out
report_corners "final, extracted" final.txt

report_checks -path_delay max -scenes slow -group_path_count 1 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -scenes fast -group_path_count 1 -digits 3 >> $report
report_checks -path_delay min -scenes fast_shift -group_path_count 1 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_antennas -report_file [file join $report_dir antenna_final.rpt]
check_scan_enable_tree [env_setting SCAN_ENABLE_FANOUT]
check_padding
