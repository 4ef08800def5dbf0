# Timing repair behind the clock tree, both modes at the slow and fast corners together

source [file join [file dirname [info script]] route_setup.tcl]
load_design
load_constraints
file delete -force [file join $report_dir timing_cts.txt]
estimate_parasitics -placement
report_corners "clock tree" timing_cts.txt

pad_cells

# The register bank of u_registers comes out of placement just above what
# the router can fill. Annealing for room and wire length cures that, and it
# goes first so that the repairs see where the cells end up.
improve_placement

repair_design -slew_margin [env_setting SLEW_MARGIN] -cap_margin [env_setting CAP_MARGIN]
repair_timing -setup -setup_margin [env_setting SETUP_MARGIN]
repair_timing -hold -hold_margin [env_setting HOLD_MARGIN] -setup_margin [env_setting SETUP_MARGIN]

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

check_scan_enable_tree [env_setting SCAN_ENABLE_FANOUT]

estimate_parasitics -placement
report_corners "clock tree, repaired" timing_cts.txt
report_checks -path_delay max -scenes slow -group_path_count 1 -fields {slew cap fanout} -digits 3 \
    >> [file join $report_dir timing_cts.txt]
report_checks -path_delay min -scenes fast -group_path_count 1 -digits 3 >> [file join $report_dir timing_cts.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators >> [file join $report_dir timing_cts.txt]

save_stage
