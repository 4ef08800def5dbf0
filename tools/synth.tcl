# Synthesis of the block with gatesyn; settings come from the environment (tools/tools.mk)

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "synth.tcl: $name is not set"
    }
    return $::env($name)
}

set_thread_count [setting SYNTH_THREADS]

# Libraries
foreach lib [setting SYNTH_LIBERTY] {
    read_liberty $lib
}
foreach lef [setting SYNTH_LEF] {
    read_lef $lef
}
set_dont_use [setting SYNTH_DONT_USE]

# Registers keep their RTL names and polarity, so that sign-off's rtl check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# One tie cell a port, so that the layout can replace the scan_out ties
set_tie_cells -per_port

# Sources
foreach dir [setting SYNTH_INCLUDE] {
    read_rtl -include $dir
}
read_rtl -top [setting SYNTH_TOP] -parameter NOTCH_TAPS=[setting NOTCH_TAPS] {*}[setting SYNTH_SOURCES]

read_sdc -read_dir [setting SYNTH_SDC_DIR] [setting SYNTH_SDC]

# Clock gates of synthesis, for the releases that set a gate cell
# Their test enables are left tied, and the layout connects them to scan_en.
if {[info exists ::env(SYNTH_CLOCK_GATE)] && $::env(SYNTH_CLOCK_GATE) ne ""} {
    set_clock_gating -cells $::env(SYNTH_CLOCK_GATE)
}

synthesize

# Results
set out [setting SYNTH_OUT]
file mkdir $out
write_netlist $out/netlist.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 10 > $out/paths.txt
write_register_record $out/registers.tsv
