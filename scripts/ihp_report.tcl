# Worst slack and failing endpoints of each path group, for timing_summary.py

proc report_group {stage name group delay} {
    set slack none
    set worst [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1]
    if {[llength $worst]} {
        set slack [format %.3f [get_property [lindex $worst 0] slack]]
    }
    set failing [find_timing_paths -path_delay $delay -path_group [list $group] -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]
    puts "TIMING $stage group $name wns $slack failing [llength $failing]"
}

# Setup and recovery of every group, then removal at the reset pins
proc report_groups {stage} {
    foreach group {clk pclk {path delay} asynchronous} {
        report_group $stage [string map {{ } _} $group] $group max
    }
    report_group $stage removal asynchronous min
}
