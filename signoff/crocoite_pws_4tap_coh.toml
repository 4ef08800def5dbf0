include = "signoff/crocoite_pws_4tap_lp.limits.toml"
# Release 2.2.1: release 2.2 with the coherence test mended, a new layout
# from synthesis to GDS with the settings of 2.2. The design is the patched
# copy of the 2.2 sources.
design = "$coh/design.json"
patience = 4

[vars]
coh = "build/coh"

[files]
synth = "$coh/synth/netlist.v"
def = "$coh/layout/6_final.def"
gds = "$coh/layout/crocoite_pws.gds"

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
lef = "$coh/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["$coh/src/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$coh/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["$coh/src/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement, and the test enables of the clock gates that synthesis adds are moved from their tie onto scan_en after the scan swap"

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

# Release 2.2.1 is a drop-in for 2.2, so its ports, pin shapes and order, and
# outline are those of the 2.2 layout. The macro places are held to the 2.0
# floorplan by the project's floorplan check.
[frozen]
start = "build/lp/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.2.1 replaces 2.2 in the same place of the chip, with the same ports, pin shapes, pin order and outline; its cells, nets and clock tree are new"
