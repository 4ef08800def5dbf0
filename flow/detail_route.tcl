# Detailed routing with antenna repair

source [file join [file dirname [info script]] route_setup.tcl]
load_design
load_constraints

detailed_route \
    -bottom_routing_layer [env_setting MIN_ROUTING_LAYER] \
    -top_routing_layer [env_setting MAX_ROUTING_LAYER] \
    -output_drc [file join $report_dir drc_route.rpt] \
    -droute_end_iter [env_setting DRT_END_ITERATION] \
    -verbose 1

# Antennas left by the router get diodes, and their nets are routed again.
set antennas [check_antennas -report_file [file join $report_dir antenna_route.rpt]]
if {$antennas > 0} {
    repair_antennas [env_setting ANTENNA_DIODE] -ratio_margin [env_setting ANTENNA_MARGIN]
    pad_cells
    detailed_placement
    detailed_route \
        -bottom_routing_layer [env_setting MIN_ROUTING_LAYER] \
        -top_routing_layer [env_setting MAX_ROUTING_LAYER] \
        -output_drc [file join $report_dir drc_route.rpt] \
        -droute_end_iter [env_setting DRT_END_ITERATION] \
        -verbose 1
    set antennas [check_antennas -report_file [file join $report_dir antenna_route.rpt]]
}
global_connect

set drc [open [file join $report_dir drc_route.rpt]]
set markers [regexp -all -line {^\s*violation type:} [read $drc]]
close $drc
puts "detail_route: $markers router markers, $antennas antenna violations"

save_stage
