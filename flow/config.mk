# Flow settings, by stage

# Design
DESIGN = crocoite_pws
NOTCH_TAPS ?= 3
RTL_SOURCES ?= rtl/crocoite_pkg.sv $(filter-out rtl/crocoite_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard rtl/sky130/*.sv))
RTL_INCLUDE ?= rtl

# Kit
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
SLOW_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
RC_FILE = $(PLATFORM_DIR)/setRC.tcl
TRACKS_FILE = $(PLATFORM_DIR)/make_tracks.tcl
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MACROS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SITE = unithd

# Cells kept out of every stage: probes, power-domain cells
DONT_USE = sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*

# Synthesis
# Every register must have a scan twin of the plain kind (sdf*), so enable
# flops go, and so do latches and the scan cells themselves.
SYNTH_DONT_USE = $(DONT_USE) sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__sdf* \
    sky130_fd_sc_hd__dl*
THREADS ?= 8
SYNTH_THREADS ?= 4
# Synthesis adds clock gates only where SYNTH_CLOCK_GATING is yes (release
# 2.2). They must be of the kind with a test enable, which the layout
# connects to scan_en.
SYNTH_CLOCK_GATING ?= no
CLOCK_GATE_CELL = sky130_fd_sc_hd__sdlclkp_1

# Floorplan
# The core is a 3:2 rectangle sized for 46% starting utilization: SRAMs,
# cells after the scan swap, and taps at about 1% of the core. The three-tap
# size was fixed at RTL freeze. For NOTCH_TAPS = 4 the derivative's netlist
# has 1.810 mm2 of SRAM and 0.658 mm2 of cells after the scan swap, and taps
# take 1.07% of the core, so 2.468 / (0.46 - 0.0107) = 5.493 mm2.
CORE_SIZE_3 = 2752 1835
CORE_SIZE_4 = 2871 1914
CORE_SIZE_5 = 2997 1998
CORE_WIDTH ?= $(word 1,$(CORE_SIZE_$(NOTCH_TAPS)))
CORE_HEIGHT ?= $(word 2,$(CORE_SIZE_$(NOTCH_TAPS)))
CORE_MARGIN = 10
MACRO_STRIP = 40
MACRO_GAP = 60
MACRO_HALO = 10
# Rows of nine SRAMs: traffic (u_prfa south, u_pp_r0 north) or as_eight
# (the rows of the eight-macro floorplan, u_pp_r0 south, u_prfa north)
NINE_MACRO_ROWS ?= as_eight
SRAM_PIN_GRID = 6.9
SRAM_PIN_OFFSET = 0.8
CORRIDOR_CLEARANCE = 60
CORRIDOR_HEIGHT = 100
BUS_STAGE_WIDTH = 150
PIN_PITCH = 1.36
BUS_STAGE_A_CELLS ?= u_refl_pipe.data_a* u_refl_pipe.side_a* u_refl_pipe.valid_a* u_refl_pipe.u_gate_a.*
BUS_STAGE_B_CELLS ?= u_refl_pipe.refl_out_* u_refl_pipe.u_gate_b.*

# Power grid
RAIL_WIDTH = 0.48
STRAP4_WIDTH = 1.6
STRAP4_PITCH = 55.2
STRAP5_WIDTH = 3.2
STRAP5_PITCH = 108.8
TAP_CELL = sky130_fd_sc_hd__tapvpwrvgnd_1
TAP_DISTANCE = 14

# Scan
SCAN_CHAINS = 8
SCAN_BALANCE = 0.10
LOCKUP_CELL = sky130_fd_sc_hd__dlxtn_1
SCAN_SYNC_FIRST_STAGE = first_stage

# Spare cells
# Only layouts with SPARE_CELLS = yes get them (release 2.0 on). One group
# serves SPARE_GROUP_AREA um2 of standard-cell rows, and its cells stand
# within SPARE_GROUP_SPAN um on two rows. Each open output keeps a met1
# spot of SPARE_BLOCKAGE um square free of other nets.
SPARE_CELLS ?= no
SPARE_GROUP_AREA = 60000
SPARE_GROUP_SPAN = 40
SPARE_BLOCKAGE = 0.6
SPARE_TIE_CELL = sky130_fd_sc_hd__conb_1
SPARE_GROUP_CELLS = sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nand2_2 \
    sky130_fd_sc_hd__nor2_2 sky130_fd_sc_hd__nor2_2 sky130_fd_sc_hd__a21oi_2 sky130_fd_sc_hd__o21ai_2 \
    sky130_fd_sc_hd__mux2_2 sky130_fd_sc_hd__xor2_2 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__dfrtp_2

# Placement
PLACE_DENSITY = 0.60
TIE_PADDING = 1

# Routing layers
MIN_ROUTING_LAYER = met1
MAX_ROUTING_LAYER = met4

# Corners and modes from the clock tree on
# Both corners are repaired together, in the functional mode and in shift,
# where clk and pclk run in phase. The SRAMs' typical view serves both
# corners.
SHIFT_SDC = constraints/shift.sdc
FAST_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
TYPICAL_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
RC_RULES_SLOW = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
RC_RULES_TYPICAL = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
RC_RULES_FAST = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

# Clock tree
# The slew aim is at the slow corner. At 0.20 ns the routed clock pins
# reached 0.135 ns at the typical corner, close to its 0.15 ns limit, and
# 0.18 ns brought them to 0.125 ns. The skew aim keeps the registers on port
# paths within 0.3 ns of the mean arrival.
CTS_BUFFERS = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
CTS_ROOT_BUFFER = sky130_fd_sc_hd__clkbuf_16
CTS_MAX_SKEW = 0.25
CTS_MAX_SLEW = 0.18
CLOCK_ROUTING_LAYERS = met3-met4

# Cells that keep TIE_PADDING free sites on each side from the clock tree on
# The kit's npc.2 rule broke where and2_0 abutted o21ai_0, as it does beside
# conb_1.
PADDED_CELLS = sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0

# Largest fanout in the scan_en buffer tree
SCAN_ENABLE_FANOUT = 64

# Repair after the tree and at global route (ns, percent)
# With a setup margin of 0.05 ns, a path from the u_prev read register into
# a pulse-pair multiplier lost 0.25 ns between global route and extraction,
# as the routed tree moved its capture clock, and ended 0.09 ns short. The
# margin of 0.2 ns covers that.
SETUP_MARGIN = 0.2
HOLD_MARGIN = 0.15
# The hold repair on the routed layout gives each register pin below the
# margin one delay cell, where the pin has this much setup slack at ss.
ECO_DELAY_CELL = sky130_fd_sc_hd__dlygate4sd1_1
ECO_SETUP_FLOOR = 1.0
ECO_PORT_ALLOWANCE = 0.03
SLEW_MARGIN = 10
CAP_MARGIN = 10

# Global route
# The platform's flat cut of 0.2. Larger cuts on met1 and met2 (0.45 and
# 0.35) speed up detailed routing on big blocks, but here that takes seconds,
# and they left the register bank of u_registers two tracks short beside the
# met4 straps.
GRT_ADJUSTMENTS = met1 0.2 met2 0.2 met3 0.2 met4 0.2
ANTENNA_DIODE = sky130_fd_sc_hd__diode_2
ANTENNA_MARGIN = 30

# Detailed route
DRT_END_ITERATION = 64

# Fill
FILL_CELLS = sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8

# GDS
CELL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS = $(SRAM_MACROS:%=$(SRAM_DIR)/gds/%.gds)
KLAYOUT_TECH = $(PLATFORM_DIR)/sky130hd.lyt
PYTHON_EXE ?= python3
