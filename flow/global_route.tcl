# Global routing on met1 to met4, antenna repair and timing on the routes

source [file join [file dirname [info script]] route_setup.tcl]
load_design
load_constraints

file delete -force [file join $report_dir timing_grt.txt]
pad_cells

foreach {layer adjustment} [env_setting GRT_ADJUSTMENTS] {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file [file join $report_dir congestion.rpt] -verbose

# Antennas
# The margin leaves room for what the detailed routes add to the ratios.
repair_antennas [env_setting ANTENNA_DIODE] -ratio_margin [env_setting ANTENNA_MARGIN]
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_corners "global route" timing_grt.txt

# Repair what the routes cost, then route the touched nets again
# Routing the clock adds skew, so hold is repaired back to its margin here
# as well, and not only when it fails.
set missed 0
foreach scene [scenes] {
    if {[lindex [corner_slack $scene max] 0] < 0 || [lindex [corner_slack $scene min] 0] < [env_setting HOLD_MARGIN]} {
        set missed 1
    }
}
if {$missed} {
    global_route -start_incremental
    repair_design -slew_margin [env_setting SLEW_MARGIN] -cap_margin [env_setting CAP_MARGIN]
    repair_timing -setup -setup_margin [env_setting SETUP_MARGIN]
    repair_timing -hold -hold_margin [env_setting HOLD_MARGIN] -setup_margin [env_setting SETUP_MARGIN]
    detailed_placement
    global_route -end_incremental -congestion_report_file [file join $report_dir congestion_repair.rpt]
    global_connect
    estimate_parasitics -global_routing
    report_corners "global route, repaired" timing_grt.txt
}

report_checks -path_delay max -scenes slow -group_path_count 1 -fields {slew cap fanout} -digits 3 \
    >> [file join $report_dir timing_grt.txt]
report_checks -path_delay min -scenes fast -group_path_count 1 -digits 3 >> [file join $report_dir timing_grt.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators >> [file join $report_dir timing_grt.txt]

save_stage
