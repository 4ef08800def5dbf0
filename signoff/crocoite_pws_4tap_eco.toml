include = "signoff/crocoite_pws_4tap.limits.toml"
# Release 2.1: the ALERTS summary bit (ANY), made as a metal-only change on
# the routed layout of release 2.0 with its spare cells. The design is the
# patched copy of the 2.0 sources.
design = "$any/design.json"
patience = 4

[vars]
any = "build/any"

[files]
synth = "$any/synth/netlist.v"
def = "$any/layout/spare_final.def"
gds = "$any/layout/crocoite_pws.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAMs: the layout uses copies of the kit's LEF that give each input an
# antenna gate area, and the bench a model without a line printed per read.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$any/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["$any/src/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$any/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["$any/src/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement"

# Scan port budgets, set by the project
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# SRAM inputs whose views allow 0.04 ns
[[timing.macro_pin]]
name = ["*.u_macro/addr0", "*.u_macro/addr1", "*.u_macro/wmask0"]
reason = "the SRAM views limit these inputs to a 0.04 ns transition, which no cell of the kit can drive; they are held to the SDC's 1.5 ns, and the layout flow keeps them under 0.5 ns"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where scan chain 1 passes between the clk and pclk flops"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "penable"]
reason = "registers are word aligned, so the byte address bits are ignored; the bridge starts a transfer in its setup phase and ends it with pready, so penable carries nothing it needs"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.reg_req", "u_registers.reg_ack"]
gated_by = ["u_apb_bridge.core_in_reset"]
reason = "four-phase request and acknowledge of the APB bridge, each through a two-flop synchronizer; the acknowledge is held low while the pclk side sees the core in reset"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_apb_bridge.u_core_reset.first_stage", "u_apb_bridge.u_core_reset.second_stage", "u_core_reset.first_stage", "u_core_reset.second_stage"]
modes = ["func"]
reason = "the core reset enters the clk domain and, for the bridge, the pclk domain through reset synchronizers (asynchronous assertion, synchronous release)"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_bridge.u_apb_reset.first_stage", "u_apb_bridge.u_apb_reset.second_stage"]
modes = ["func"]
reason = "the APB reset enters the pclk domain through a reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.reg_write", "u_apb_bridge.reg_addr", "u_apb_bridge.reg_wdata"]
reason = "held by the bridge while reg_req is high, and taken by the register file only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.reg_err", "u_registers.reg_rdata"]
reason = "held by the register file while reg_ack is high, and taken by the bridge only after the synchronized acknowledge"

# Unreachable default arms
[[coverage.exclude]]
module = "ffactor"
text = ["default: begin"]
reason = "state_q is only ever loaded with the nine codes of state_t, so the default arm of the pass controller cannot be reached from any input"

[[coverage.exclude]]
module = "registers"
text = ["default: param_value = 32'd0;"]
reason = "the case sits under hit_param, which already limits index to the fourteen parameter words 0 to 13, so the codes 14 and 15 never reach it"

# What the change keeps of the routed 2.0 layout
# The netlist is kept as well, so that every connection outside the change
# is held. The change rewires eight spare cells of groups spare_30 and
# spare_36 (the list in the run record Release 2.1, metal-only change) and
# moves one input of the o21ai that forms the D input of
# u_registers.control_q[16]. The groups' tie cells keep their own
# connections (only their nets lose pins), so they are not listed: the
# frozen check refuses a name that matches no change.
[frozen]
start = "build/4tap/layout/6_final.def"
keep = ["ports", "netlist", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
except = [
    "spare_30_nor2_2_7", "spare_30_nor2_2_8", "spare_30_nand2_2_6", "spare_30_o21ai_2_4",
    "spare_30_mux2_2_2", "spare_36_nor2_2_7", "spare_36_nor2_2_8", "spare_36_nand2_2_6",
    "_076469_",
]
reason = "release 2.1 rewires these spare cells of 2.0 into the ALERTS summary bit, and the o21ai _076469_ takes bit 16 of the read value from the last of them"

# Targets of the change, set before its first routing from the 2.0 netlist:
# 20 new and re-pinned nets (8 new, the 8 alert bits, the ALERTS read select,
# the read value of bit 16 and the 2 tie nets), about 23 that the sign-off
# counted beyond the change's own count in the 1.1 layouts, about one sound
# net for each of the 8 spares, and a fifth more
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 70
