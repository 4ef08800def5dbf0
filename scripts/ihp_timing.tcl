# Setup timing of a synthesized netlist at one corner, with ideal clocks and no wires

foreach lib $::env(TIMING_LIBERTY) {
    read_liberty $lib
}
foreach lef $::env(TIMING_LEF) {
    read_lef $lef
}
read_verilog $::env(TIMING_NETLIST)
link_design $::env(TIMING_TOP)
read_sdc $::env(TIMING_SDC)

# Cells of the netlist, for the check script
set counts {}
foreach cell [get_cells *] {
    dict incr counts [get_property $cell ref_name]
}
set flops 0
set buffers 0
set macros 0
dict for {master count} $counts {
    if {[string match $::env(TIMING_FLOP_PATTERN) $master]} {
        incr flops $count
    } elseif {[string match $::env(TIMING_BUFFER_PATTERN) $master]} {
        incr buffers $count
    } elseif {[string match $::env(TIMING_MACRO_PATTERN) $master]} {
        incr macros $count
    }
}
puts "TIMING cells [llength [get_cells *]] flops $flops buffers $buffers macros $macros"

# Recovery and removal of the reset pins
set sta_recovery_removal_checks_enabled 1
source [file join [file dirname [info script]] ihp_report.tcl]

foreach clock {clk pclk} {
    puts "TIMING clock $clock period [format %.3f [get_property [get_clocks $clock] period]]"
}

set report $::env(TIMING_REPORT)
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $report.synthesized
report_groups synthesized

# The reset and other wide nets are left unbuffered by synthesis. Buffering
# them, still without wires, shows the paths as the layout will start them.
repair_design
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $report.buffered
report_groups buffered
puts "TIMING buffered cells [llength [get_cells *]]"
