# Crocoite-PWS four-tap block at the 100 MHz speed grade (release 2.3): the four-tap limits
# from the block implementation specification with the core clock at 10 ns, the port and
# uncertainty figures of the specification unchanged, and the power budget of the grade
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
# Core clock of the speed grade: 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 10.0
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

# Power budget of the 100 MHz grade: the workload's power at tt, with the specification's
# 5 mW a macro, at most 140 mW (release 2.2 draws 106.96 mW at 80 MHz, about 122 mW scaled)
[[goal]]
figure = "power_mw"
max = 140
