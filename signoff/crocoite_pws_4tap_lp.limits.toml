# Crocoite-PWS four-tap block with its power recovered (release 2.2): the four-tap limits,
# from the block implementation specification, and the power target of the release
kind = "block"
kit = "sky130hd"

# ceiling: twice the specification's four-tap estimate of 37,000 cells
cells = 74000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# SRAM power for the IR analysis, 5 mW per macro
[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.38]

# Functional port budgets
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "alert_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "refl_in_*"
modes = ["func"]
input_ns = [0.0, 5.6]

[[timing.port]]
name = "refl_out_*"
modes = ["func"]
output_ns = [0.0, 6.3]

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Port environment, every mode
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# One gate per clock: a 256-gate pulse clears in at most 260 cycles
[[goal]]
figure = "bench_pulse_cycles"
max = 260

# Bus latency: two register stages inside the block
[[goal]]
figure = "bench_refl_latency"
min = 2
max = 2

# Outline fixed at the derivative's first full pass: 46% starting utilization, 3:2, 2891.10 x 1933.92 um
[[goal]]
figure = "die_area_um2"
min = 5586000
max = 5596000

# Power recovery: the workload's power at tt, with the specification's 5 mW a macro,
# at most 131 mW (15% below the 154.5 mW of release 2.1)
[[goal]]
figure = "power_mw"
max = 131
