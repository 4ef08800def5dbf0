# Functional mode of crocoite_pws

# Clocks
create_clock -name clk -period 12.5 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.38 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# Mode pins
# The layout flow times shift paths in the same session to give them hold
# repair, so it sets FLOW_MODE_PINS_FREE and leaves both pins free.
set mode_pins_free [expr {[info exists ::env(FLOW_MODE_PINS_FREE)] && $::env(FLOW_MODE_PINS_FREE)}]
if {!$mode_pins_free} {
    # functional mode: no scan shift, reset synchronizers in use
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# Port environment
# SDC_DRIVER_CELL gives the driver of the inputs as a cell and its output
# pin, for a run in another kit. The default is the sky130 buffer.
set driver {sky130_fd_sc_hd__buf_2 X}
if {[info exists ::env(SDC_DRIVER_CELL)]} {
    set driver $::env(SDC_DRIVER_CELL)
}
set_driving_cell -lib_cell [lindex $driver 0] -pin [lindex $driver 1] [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.010 [all_inputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so they take twice the cell derate.
# SDC_TYPICAL_MACROS replaces their pattern in another kit, and is empty
# where every macro has a view at the corner.
set typical_macros {*/sky130_sram_*}
if {[info exists ::env(SDC_TYPICAL_MACROS)]} {
    set typical_macros $::env(SDC_TYPICAL_MACROS)
}
if {$typical_macros ne ""} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells $typical_macros]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells $typical_macros]
}

# Slew limit
# The SRAM views limit their inputs to 0.04 ns, which no cell meets. The
# flow reads copies that hold them to 0.5 ns, the views' default, and
# elsewhere they are held to this limit, the cells' own 1.5 ns. OpenSTA
# takes a limit only for the whole design.
set_max_transition 1.5 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Sample stream
set sample_in [get_ports {smp_data[*] smp_valid smp_first smp_tag[*]}]
set_input_delay {*}$core -max 5.0 $sample_in
set_input_delay {*}$core -min 0.0 $sample_in
set_output_delay {*}$core -max 5.0 [get_ports smp_ready]
set_output_delay {*}$core -min 0.0 [get_ports smp_ready]

# Alert stream
set alert_out [get_ports {alert_data[*] alert_valid alert_last}]
set_input_delay {*}$core -max 5.0 [get_ports alert_ready]
set_input_delay {*}$core -min 0.0 [get_ports alert_ready]
set_output_delay {*}$core -max 5.0 $alert_out
set_output_delay {*}$core -min 0.0 $alert_out

# Reflectivity bus
set bus_in [get_ports {refl_in_data[*] refl_in_valid refl_in_side[*]}]
set bus_out [get_ports {refl_out_data[*] refl_out_valid refl_out_side[*]}]
set_input_delay {*}$core -max 5.6 $bus_in
set_input_delay {*}$core -min 0.0 $bus_in
set_output_delay {*}$core -max 6.3 $bus_out
set_output_delay {*}$core -min 0.0 $bus_out

# Scan ports
# Only the chain ends are live here, scan_out being driven by a functional
# register. They take the sample stream's budget.
set_input_delay {*}$core -max 5.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 5.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# Scan enable in the layout flow
# Left free, scan_en takes the sample stream's budget, so that every scan
# enable pin is timed and the pin gets its buffer tree. test_mode stays
# untimed, as it never switches within a mode.
if {$mode_pins_free} {
    set_input_delay {*}$core -max 5.0 [get_ports scan_en]
    set_input_delay {*}$core -min 0.0 [get_ports scan_en]
}

# APB
set apb_in [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_out [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb -max 20.0 $apb_in
set_input_delay {*}$apb -min 0.0 $apb_in
set_output_delay {*}$apb -max 20.0 $apb_out
set_output_delay {*}$apb -min 0.0 $apb_out

# Clock crossings
# The bridge's request and acknowledge pass through synchronizers, and the
# address and data they qualify are held stable, so these paths need only be
# bounded to one core period. Hold is not checked across the two clocks.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Resets
# rst_n and presetn are asynchronous and enter each domain through a reset
# synchronizer. They are bounded like the crossings, with no hold check.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
