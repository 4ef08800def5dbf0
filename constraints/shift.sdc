# Scan shift mode of crocoite_pws

# Clocks
# The tester drives both clock ports at 20 MHz with the same phase, so the
# two domains are timed together and chains cross them through lockup latches.
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name pclk -period 50.0 [get_ports pclk]
set_clock_uncertainty -setup 0.38 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# Mode pins
# shift: every scan flop takes its scan input, reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets released while it shifts.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]

# Port environment
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.010 [all_inputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so they take twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# Slew limit
# The SRAM views limit their inputs to 0.04 ns, which no cell meets. The
# flow reads copies that hold them to 0.5 ns, the views' default, and
# elsewhere they are held to this limit, the cells' own 1.5 ns. OpenSTA
# takes a limit only for the whole design.
set_max_transition 1.5 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Scan ports
# The tester drives scan_in within 10 ns of the edge and strobes scan_out
# 10 ns before the next one.
set_input_delay {*}$core -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# Other ports
# The tester holds the functional inputs and ignores the outputs while it
# shifts. They get the same 10 ns, so that every path stays timed.
set core_in [get_ports {smp_data[*] smp_valid smp_first smp_tag[*] alert_ready refl_in_data[*] refl_in_valid refl_in_side[*]}]
set core_out [get_ports {smp_ready alert_data[*] alert_valid alert_last refl_out_data[*] refl_out_valid refl_out_side[*]}]
set_input_delay {*}$core -max 10.0 $core_in
set_input_delay {*}$core -min 0.0 $core_in
set_output_delay {*}$core -max 10.0 $core_out
set_output_delay {*}$core -min 0.0 $core_out
set apb_in [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_out [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb -max 10.0 $apb_in
set_input_delay {*}$apb -min 0.0 $apb_in
set_output_delay {*}$apb -max 10.0 $apb_out
set_output_delay {*}$apb -min 0.0 $apb_out
