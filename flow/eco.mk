# Release 1.1 layout change: the patched netlist's cones copied into the
# frozen routed database, placed, routed and filled, to the final views and GDS

ECO_LAYOUT_DIR = $(ECO_DIR)/layout
ECO_REPORT_DIR = $(ECO_DIR)/reports
ECO_LOG_DIR = $(ECO_DIR)/logs
ECO_STAMP_DIR = $(ECO_DIR)/stamps
ECO_NETLIST = $(ECO_DIR)/synth/netlist.v
ECO_START = $(LAYOUT_DIR)/6_final

# Changed registers
# RAISED is new, the ALERTS read value gains RAISED in bits 15:8, and a
# write to ALERTS no longer raises the error.
ECO_REGISTERS = u_registers.raised[7:0] u_registers.control_q[15:8] u_registers.error_q

# Names of new cells and nets
ECO_PREFIX = eco_

# Placement
# A new cell goes on a site that no sound li1 or met1 wire crosses within
# one spacing, at most ECO_SITE_CAP (um) from its first spot. Wires over the
# new cells' pins were two thirds of the sound nets that the router moved.
ECO_SITE_CAP = 40

# Detailed route
# Every sound wire is held as fixed metal except within ECO_ROUTE_WINDOW (um)
# of a frozen pin whose net changed, so that the router moves no wire that it
# does not have to. Where held wires shut a new pin in, the router names the
# pin or leaves a marker: held wires within ECO_MARKER_WINDOW (um) of it are
# let go and the route runs again, up to ECO_ROUTE_ROUNDS rounds. Freeing
# every wire near a new cell up front (ECO_FREE_AT_NEW_CELLS = 1) moved 190
# sound nets, and letting go only at named pins and markers moved 132. A
# frozen net that only gains pins keeps its wires (ECO_KEEP_WIRES = 1).
ECO_ROUTE_WINDOW = 0
ECO_FREE_AT_NEW_CELLS = 0
ECO_ROUTE_ROUNDS = 12
ECO_MARKER_WINDOW = 1
ECO_KEEP_WIRES = 1

# Clock
# The raise strobe comes from the sample inputs through the tracker within
# the cycle, so the new registers take ungated register-file leaves within
# ECO_LEAF_RADIUS (um) of the tracker's registers (ECO_REGISTER_ANCHOR), at
# most ECO_LEAF_SHARE a leaf. A leaf's spare load keeps its clock pins at
# ECO_CLOCK_SLEW (ns) at the typical corner, 15 ps under the specification's
# 0.15 ns, which leaves room for the routed wire. The new registers are port
# registers, so their leaf must reach them within ECO_LEAF_SKEW (ns, at ss)
# of the mean register clock arrival, the 1.0 tree's aim. The leaves right
# by the tracker are 0.4 to 0.7 ns early.
ECO_REGISTER_ANCHOR = u_alert_tracker.*
ECO_LEAF_RADIUS = 450
ECO_LEAF_SKEW = 0.3
ECO_LEAF_SHARE = 2
ECO_CLOCK_SLEW = 0.135
ECO_CLOCK_PORT = clk
ECO_CLOCK_CORNERS = ss tt ff
ss_CLOCK_SPEF = slow
tt_CLOCK_SPEF = typical
ff_CLOCK_SPEF = fast

ECO_LAYOUT_SETTINGS = $(LAYOUT_SETTINGS) $(ROUTE_SETTINGS) $(ECO_REGISTERS) $(ECO_PREFIX) \
    $(ECO_REGISTER_ANCHOR) $(ECO_LEAF_RADIUS) $(ECO_LEAF_SKEW) $(ECO_LEAF_SHARE) $(ECO_CLOCK_SLEW) $(ECO_CLOCK_PORT)
eco_env = LAYOUT_DIR=$(ECO_LAYOUT_DIR) REPORT_DIR=$(ECO_REPORT_DIR)

.PHONY: eco-cones eco-estimate eco-layout eco-route eco-clock

# Stamps of this file live in the release's own folder
STAMP_DIR = $(ECO_STAMP_DIR)

# Cones of the changed registers from the patched netlist
# The script also fails if any other register, output or SRAM input of the
# patched netlist differs from the frozen one.
ECO_CONES = $(ECO_LAYOUT_DIR)/eco_cones.tcl
eco_cones_run = python3 scripts/eco_cones.py --old $(NETLIST) --new $(ECO_NETLIST) \
    --lef $(CELL_LEF) $(SRAM_LEFS) --liberty $(TYPICAL_LIB) --registers $(foreach name,$(ECO_REGISTERS),'$(name)')

$(eval $(call stamp,eco_cones,$(NETLIST) $(ECO_NETLIST) scripts/eco_cones.py,$(ECO_REGISTERS) $(CELL_LEF) $(TYPICAL_LIB)))
$(ECO_CONES): $(ECO_STAMP_DIR)/eco_cones.sha
	@mkdir -p $(@D) $(ECO_REPORT_DIR) $(ECO_LOG_DIR)
	$(eco_cones_run) --patch $@.new --estimate $(ECO_REPORT_DIR)/eco_cones.txt 2>&1 | tee $(ECO_LOG_DIR)/eco_cones.log; \
	    test $${PIPESTATUS[0]} -eq 0
	mv $@.new $@

eco-cones: $(ECO_CONES)
eco-estimate: $(ECO_NETLIST)
	$(eco_cones_run) --estimate $(ECO_REPORT_DIR)/eco_cones.txt

# Spare load (tt) and clock arrival (ss) of the candidate leaves on the
# frozen layout
ECO_LEAVES_FROZEN = $(ECO_REPORT_DIR)/eco_leaves_frozen_tt.txt
ECO_LEAVES_ARRIVAL = $(ECO_REPORT_DIR)/eco_leaves_frozen_ss.txt
eco_clock_run = CLOCK_SLEW_TARGET=$(ECO_CLOCK_SLEW) $(LAYOUT_RUN) flow/eco_clock.tcl

$(ECO_REPORT_DIR)/eco_leaves_frozen_%.txt: $(ECO_START).odb flow/eco_clock.tcl
	@mkdir -p $(@D) $(ECO_LOG_DIR)
	STAGE_INPUT=$(ECO_START).odb CLOCK_CORNER=$* CLOCK_LIB=$($*_CLOCK_LIB) CLOCK_SPEF=$(ECO_START).$($*_CLOCK_SPEF).spef \
	    CLOCK_POINT=frozen CLOCK_OUT=$@ $(eco_clock_run) > $(ECO_LOG_DIR)/eco_leaves_$*.log 2>&1 \
	    || { tail -20 $(ECO_LOG_DIR)/eco_leaves_$*.log; exit 1; }

# Layout stages
ECO_STAGES = eco_1_patch eco_2_route eco_3_hold eco_4_fill eco_final
eco_1_patch_script = flow/eco_patch.tcl
eco_2_route_script = flow/eco_route.tcl
eco_3_hold_script = flow/eco_hold.tcl
eco_4_fill_script = flow/fill.tcl
eco_final_script = flow/final.tcl

eco_1_patch_input = $(ECO_START).odb
eco_1_patch_extra = $(ECO_CONES) $(ECO_LEAVES_FROZEN) $(ECO_LEAVES_ARRIVAL) $(REPORT_DIR)/scan_chains.txt
eco_1_patch_env = ECO_PATCH=$(ECO_CONES) ECO_SITE_CAP=$(ECO_SITE_CAP) ECO_KEEP_WIRES=$(ECO_KEEP_WIRES) ECO_LEAVES=$(ECO_LEAVES_FROZEN) ECO_LEAVES_ARRIVAL=$(ECO_LEAVES_ARRIVAL) \
    ECO_LEAF_SKEW=$(ECO_LEAF_SKEW) ECO_CHAINS_IN=$(REPORT_DIR)/scan_chains.txt \
    ECO_PREFIX=$(ECO_PREFIX) ECO_REGISTER_ANCHOR='$(ECO_REGISTER_ANCHOR)' ECO_LEAF_RADIUS=$(ECO_LEAF_RADIUS) \
    ECO_LEAF_SHARE=$(ECO_LEAF_SHARE) ECO_CLOCK_PORT=$(ECO_CLOCK_PORT) ECO_DELAY_CELL=$(ECO_DELAY_CELL) \
    ECO_SETUP_FLOOR=$(ECO_SETUP_FLOOR)
eco_1_patch_settings = $(ECO_SITE_CAP) $(ECO_KEEP_WIRES)
eco_2_route_input = $(ECO_LAYOUT_DIR)/eco_1_patch.odb
eco_2_route_extra = $(ECO_REPORT_DIR)/eco_pins.txt $(ECO_REPORT_DIR)/eco_kept_nets.txt
eco_2_route_env = ECO_PREFIX=$(ECO_PREFIX) ECO_ROUTE_WINDOW=$(ECO_ROUTE_WINDOW) ECO_FREE_AT_NEW_CELLS=$(ECO_FREE_AT_NEW_CELLS) \
    ECO_ROUTE_ROUNDS=$(ECO_ROUTE_ROUNDS) ECO_MARKER_WINDOW=$(ECO_MARKER_WINDOW)
eco_2_route_settings = $(ECO_ROUTE_WINDOW) $(ECO_FREE_AT_NEW_CELLS) $(ECO_ROUTE_ROUNDS) $(ECO_MARKER_WINDOW)
# Touched endpoints are the new and changed registers' inputs, the scan link
# and the flops of the leaves that took new registers.
eco_3_hold_input = $(ECO_LAYOUT_DIR)/eco_2_route.odb
# Of the other endpoints below the margin, those that 1.0 had above it and
# whose nets the router changed get a delay cell too.
eco_3_hold_extra = $(ECO_REPORT_DIR)/eco_endpoints.txt $(ECO_REPORT_DIR)/hold_frozen.txt $(ECO_REPORT_DIR)/eco_changed_nets.txt flow/hold_endpoints.tcl
eco_3_hold_env = ECO_PREFIX=$(ECO_PREFIX) ECO_ENDPOINTS=$(ECO_REPORT_DIR)/eco_endpoints.txt \
    ECO_HOLD_FROZEN=$(ECO_REPORT_DIR)/hold_frozen.txt ECO_CHANGED_NETS=$(ECO_REPORT_DIR)/eco_changed_nets.txt \
    ECO_DELAY_CELL=$(ECO_DELAY_CELL) ECO_SETUP_FLOOR=$(ECO_SETUP_FLOOR)
eco_4_fill_input = $(ECO_LAYOUT_DIR)/eco_3_hold.odb
eco_final_input = $(ECO_LAYOUT_DIR)/eco_4_fill.odb

define eco_stage
$(eval $(call stamp,$(1),$($(1)_input) $($(1)_extra) $($(1)_script) $(ROUTE_COMMON),$(ECO_LAYOUT_SETTINGS) $($(1)_settings)))
$(ECO_LAYOUT_DIR)/$(1).odb: $(ECO_STAMP_DIR)/$(1).sha
	@mkdir -p $(ECO_LAYOUT_DIR) $(ECO_REPORT_DIR) $(ECO_LOG_DIR)
	$(eco_env) STAGE=$(1) STAGE_INPUT=$($(1)_input) $($(1)_env) $(LAYOUT_RUN) $($(1)_script) 2>&1 \
	    | tee $(ECO_LOG_DIR)/$(1).log; test $$$${PIPESTATUS[0]} -eq 0
endef
$(foreach stage,$(ECO_STAGES),$(eval $(call eco_stage,$(stage))))

# Endpoints of the frozen layout below the hold margin, at the fast scenes
$(eval $(call stamp,hold_frozen,$(ECO_START).odb $(ECO_START).slow.spef $(ECO_START).fast.spef flow/hold_endpoints.tcl $(ROUTE_COMMON),$(ECO_LAYOUT_SETTINGS)))
$(ECO_REPORT_DIR)/hold_frozen.txt: $(ECO_STAMP_DIR)/hold_frozen.sha
	@mkdir -p $(@D) $(ECO_LOG_DIR)
	$(eco_env) STAGE=hold_frozen STAGE_INPUT=$(ECO_START).odb HOLD_SPEF_BASE=$(ECO_START) HOLD_OUT=$@ \
	    HOLD_TITLE="release 1.0" $(LAYOUT_RUN) flow/hold_endpoints.tcl > $(ECO_LOG_DIR)/hold_frozen.log 2>&1 \
	    || { tail -20 $(ECO_LOG_DIR)/hold_frozen.log; exit 1; }

# Nets whose wires the routing stage changed
$(ECO_REPORT_DIR)/eco_changed_nets.txt: $(ECO_LAYOUT_DIR)/eco_2_route.odb scripts/eco_moved_nets.py
	python3 scripts/eco_moved_nets.py --changed --start $(ECO_START).def --route $(ECO_LAYOUT_DIR)/eco_2_route.def --output $@

# Lists that the patch stage writes beside its database
$(ECO_REPORT_DIR)/eco_pins.txt $(ECO_REPORT_DIR)/eco_kept_nets.txt $(ECO_REPORT_DIR)/eco_endpoints.txt: $(ECO_LAYOUT_DIR)/eco_1_patch.odb ;

$(ECO_LAYOUT_DIR)/eco_final.def $(ECO_LAYOUT_DIR)/eco_final.v $(ECO_LAYOUT_DIR)/eco_final.pg.v: $(ECO_LAYOUT_DIR)/eco_final.odb ;
$(ECO_LAYOUT_DIR)/eco_final.%.spef: $(ECO_LAYOUT_DIR)/eco_final.odb ;

# GDS from the final DEF
ECO_GDS = $(ECO_LAYOUT_DIR)/$(DESIGN).gds
$(eval $(call stamp,eco_gds,$(ECO_LAYOUT_DIR)/eco_final.def flow/gds_merge.py $(SRAM_LEFS),$(KLAYOUT_TECH) $(TECH_LEF) $(CELL_LEF) $(CELL_GDS) $(SRAM_GDS)))
$(ECO_GDS): $(ECO_STAMP_DIR)/eco_gds.sha
	$(PYTHON_EXE) flow/gds_merge.py --def $(ECO_LAYOUT_DIR)/eco_final.def --top $(DESIGN) --tech $(KLAYOUT_TECH) \
	    --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) --gds $(CELL_GDS) $(SRAM_GDS) --out $@ \
	    2>&1 | tee $(ECO_LOG_DIR)/eco_gds.log; test $${PIPESTATUS[0]} -eq 0

# Clock-pin slew of the touched leaves: frozen, placed and routed, by corner
ECO_CLOCK_POINTS = frozen placed routed
frozen_CLOCK_DB = $(ECO_START)
placed_CLOCK_DB = $(ECO_LAYOUT_DIR)/eco_1_patch
routed_CLOCK_DB = $(ECO_LAYOUT_DIR)/eco_final
ss_CLOCK_LIB = $(SLOW_LIB)
tt_CLOCK_LIB = $(TYPICAL_LIB)
ff_CLOCK_LIB = $(FAST_LIB)

define eco_clock_point
$(ECO_REPORT_DIR)/eco_clock_$(1)_$(2).txt: $($(1)_CLOCK_DB).odb $(ECO_LAYOUT_DIR)/eco_1_patch.odb flow/eco_clock.tcl
	STAGE_INPUT=$($(1)_CLOCK_DB).odb CLOCK_CORNER=$(2) CLOCK_LIB=$($(2)_CLOCK_LIB) \
	    CLOCK_SPEF=$(if $(filter placed,$(1)),,$($(1)_CLOCK_DB).$($(2)_CLOCK_SPEF).spef) \
	    CLOCK_LEAVES=$(ECO_REPORT_DIR)/eco_leaves.txt CLOCK_POINT=$(1) CLOCK_OUT=$$@ $(eco_clock_run) \
	    > $(ECO_LOG_DIR)/eco_clock_$(1)_$(2).log 2>&1 || { tail -20 $(ECO_LOG_DIR)/eco_clock_$(1)_$(2).log; exit 1; }
endef
$(foreach point,$(ECO_CLOCK_POINTS),$(foreach corner,$(ECO_CLOCK_CORNERS),$(eval $(call eco_clock_point,$(point),$(corner)))))

ECO_CLOCK_FILES = $(foreach point,$(ECO_CLOCK_POINTS),$(ECO_CLOCK_CORNERS:%=$(ECO_REPORT_DIR)/eco_clock_$(point)_%.txt))
# The table fails where a touched leaf breaks the specification's limit.
ECO_CLOCK_LIMIT = 0.15
$(ECO_REPORT_DIR)/eco_clock.txt: $(ECO_CLOCK_FILES) scripts/eco_clock_table.py
	python3 scripts/eco_clock_table.py $(ECO_CLOCK_FILES) --limit $(ECO_CLOCK_LIMIT) --output $@

# Picture with the new cells marked
$(ECO_REPORT_DIR)/eco.png: $(ECO_LAYOUT_DIR)/eco_final.def flow/eco_image.tcl
	IMAGE_DEF=$< IMAGE_FILE=$@ \
	    IMAGE_CELLS=$(ECO_REPORT_DIR)/eco_cells.txt $(IMAGE_RUN) flow/eco_image.tcl \
	    > $(ECO_LOG_DIR)/eco_image.log 2>&1 || { tail -20 $(ECO_LOG_DIR)/eco_image.log; exit 1; }

# Timing of the touched endpoints on the final layout
$(ECO_REPORT_DIR)/eco_timing_final.txt: $(ECO_LAYOUT_DIR)/eco_final.odb flow/eco_timing.tcl
	$(eco_env) STAGE=eco_timing STAGE_INPUT=$< ECO_SPEF_BASE=$(ECO_LAYOUT_DIR)/eco_final \
	    ECO_ENDPOINTS=$(ECO_REPORT_DIR)/eco_endpoints.txt ECO_TIMING_OUT=$@ $(LAYOUT_RUN) flow/eco_timing.tcl \
	    > $(ECO_LOG_DIR)/eco_timing.log 2>&1 || { tail -20 $(ECO_LOG_DIR)/eco_timing.log; exit 1; }

# Figures of the change from the frozen and final DEFs
# No frozen cell may move.
$(ECO_REPORT_DIR)/eco_figures.txt: $(ECO_START).def $(ECO_LAYOUT_DIR)/eco_final.def scripts/eco_figures.py
	python3 scripts/eco_figures.py --start $(ECO_START).def --final $(ECO_LAYOUT_DIR)/eco_final.def --output $@

# Sound nets that the router moved, classed by what their frozen wires met
$(ECO_REPORT_DIR)/eco_moved_nets.txt: $(ECO_START).def $(ECO_STAGES:%=$(ECO_LAYOUT_DIR)/%.odb) scripts/eco_moved_nets.py
	python3 scripts/eco_moved_nets.py --start $(ECO_START).def --patch $(ECO_LAYOUT_DIR)/eco_1_patch.def \
	    --route $(ECO_LAYOUT_DIR)/eco_2_route.def --hold $(ECO_LAYOUT_DIR)/eco_3_hold.def \
	    --final $(ECO_LAYOUT_DIR)/eco_final.def --nets $(ECO_REPORT_DIR)/eco_nets.txt \
	    --lef $(CELL_LEF) $(SRAM_LEFS) --window $(ECO_ROUTE_WINDOW) --output $@

eco-route: $(ECO_LAYOUT_DIR)/eco_2_route.odb
eco-clock: $(ECO_REPORT_DIR)/eco_clock.txt
eco-layout: $(ECO_LAYOUT_DIR)/eco_final.odb $(ECO_GDS) $(ECO_REPORT_DIR)/eco_clock.txt $(ECO_REPORT_DIR)/eco.png \
    $(ECO_REPORT_DIR)/eco_timing_final.txt $(ECO_REPORT_DIR)/eco_figures.txt $(ECO_REPORT_DIR)/eco_moved_nets.txt

STAMP_DIR = $(BUILD)/stamps
