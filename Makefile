# crocoite_pws: synthesis and layout through detailed placement

SHELL := /bin/bash
BUILD ?= build
include flow/config.mk
include tools/tools.mk

SYNTH_DIR = $(BUILD)/synth
LAYOUT_DIR = $(BUILD)/layout
REPORT_DIR = $(BUILD)/reports
LOG_DIR = $(BUILD)/logs
STAMP_DIR = $(BUILD)/stamps
VIEW_DIR = $(BUILD)/views
# Stage whose results the checks read
FINAL_STAGE ?= 6_final
# The sign-off's own folder, which the checks after it read
SIGNOFF_OUT = $(BUILD)/signoff/$(DESIGN)
SIGNOFF_LOG = $(BUILD)/signoff/$(DESIGN).log

NETLIST = $(SYNTH_DIR)/netlist.v
SRAM_LIBS = $(SRAM_MACROS:%=$(VIEW_DIR)/%.lib)
SRAM_LEFS = $(SRAM_MACROS:%=$(VIEW_DIR)/%.lef)
FLOW_SDC = constraints/func.sdc

export BUILD NOTCH_TAPS DESIGN THREADS SYNTH_THREADS
export TECH_LEF CELL_LEF SLOW_LIB RC_FILE TRACKS_FILE SITE SRAM_LIBS SRAM_LEFS DONT_USE
export CORE_WIDTH CORE_HEIGHT CORE_MARGIN NINE_MACRO_ROWS MACRO_STRIP MACRO_GAP MACRO_HALO SRAM_PIN_GRID SRAM_PIN_OFFSET
export CORRIDOR_CLEARANCE CORRIDOR_HEIGHT BUS_STAGE_WIDTH PIN_PITCH BUS_STAGE_A_CELLS BUS_STAGE_B_CELLS
export RAIL_WIDTH STRAP4_WIDTH STRAP4_PITCH STRAP5_WIDTH STRAP5_PITCH TAP_CELL TAP_DISTANCE
export SCAN_CHAINS SCAN_BALANCE LOCKUP_CELL PLACE_DENSITY TIE_PADDING
export SPARE_GROUP_AREA SPARE_GROUP_SPAN SPARE_BLOCKAGE SPARE_TIE_CELL SPARE_GROUP_CELLS
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER FLOW_SDC LAYOUT_DIR REPORT_DIR
# The flow times shift paths with the functional clocks (see constraints/func.sdc).
export FLOW_MODE_PINS_FREE = 1

.PHONY: all synth floorplan place count image ci-flow check-floorplan clean FORCE
.DELETE_ON_ERROR:

all: place

# Content stamps: a stage reruns when the hash of its inputs and settings changes.
# With LAYOUT_FROZEN set (the checks of a later release in its own build
# folder), the stamp of every layout and route stage stops the make before
# anything runs.
FROZEN_STAGES = $(if $(LAYOUT_FROZEN),$(LAYOUT_STAGES) $(ROUTE_STAGES))
define stamp
ifeq ($(filter $(1),$(FROZEN_STAGES)),)
$(STAMP_DIR)/$(1).sha: FORCE $(2)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
else
$(STAMP_DIR)/$(1).sha: FORCE
	@echo "FAIL $(LAYOUT_DIR)/$(1).odb: a stage of the 1.0 layout, not built here"; exit 1
endif
endef

# Run-time SRAM views
# The Liberty copies hold the SRAM inputs to the views' default slew limit
# of 0.5 ns in place of 0.04 ns, which no cell meets.
# The LEF copies give each input an antenna gate area, which the kit's lacks.
$(VIEW_DIR)/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed 's/max_transition *: *0\.04 *;/max_transition : 0.5 ;/' $< > $@

$(VIEW_DIR)/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# Synthesis
# The gate cell is passed only where synthesis adds gates, so that the other
# releases keep their commands and netlists.
synth_gate_setting = $(if $(filter yes,$(SYNTH_CLOCK_GATING)), SYNTH_CLOCK_GATE=$(CLOCK_GATE_CELL))
SYNTH_INPUTS = $(RTL_SOURCES) tools/synth.tcl $(FLOW_SDC) $(SRAM_LIBS)
SYNTH_SETTINGS = $(NOTCH_TAPS) $(SYNTH_DONT_USE) $(SLOW_LIB) $(TECH_LEF) $(CELL_LEF) $(SYNTH_VERSION)$(synth_gate_setting)
$(eval $(call stamp,synth,$(SYNTH_INPUTS),$(SYNTH_SETTINGS)))

synth_env = SYNTH_TOP=$(DESIGN) SYNTH_SOURCES="$(RTL_SOURCES)" SYNTH_INCLUDE="$(RTL_INCLUDE)" \
    SYNTH_LIBERTY="$(SLOW_LIB) $(SRAM_LIBS)" SYNTH_LEF="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" \
    SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SDC=$(FLOW_SDC) SYNTH_SDC_DIR=/opt/signoff$(synth_gate_setting)

$(NETLIST): $(STAMP_DIR)/synth.sha $(SRAM_LEFS)
	@mkdir -p $(LOG_DIR)
	$(synth_env) SYNTH_OUT=$(SYNTH_DIR) $(SYNTH_RUN) 2>&1 | tee $(LOG_DIR)/1_synth.log; test $${PIPESTATUS[0]} -eq 0

synth: $(NETLIST)

# Cell counts for the accepted tap counts
COUNT_TAPS = 3 4 5
count: $(SRAM_LIBS) $(SRAM_LEFS)
	@mkdir -p $(LOG_DIR)
	@for taps in $(COUNT_TAPS); do \
	    $(synth_env) NOTCH_TAPS=$$taps SYNTH_OUT=$(BUILD)/count/T$$taps \
	        $(SYNTH_RUN) > $(LOG_DIR)/count_T$$taps.log 2>&1 || { tail -20 $(LOG_DIR)/count_T$$taps.log; exit 1; }; \
	done
	@for taps in $(COUNT_TAPS); do \
	    printf 'NOTCH_TAPS=%s cells=%s\n' $$taps \
	        "$$(grep -m1 -i '^cells' $(BUILD)/count/T$$taps/results.txt | grep -o '[0-9][0-9]*' | head -1)"; \
	done

# Layout stages, each from the saved result of the one before
LAYOUT_STAGES = 2_1_floorplan 2_2_power_grid 2_3_scan_swap 3_1_global_place 3_2_scan_stitch 3_3_repair 3_4_detail_place
2_1_floorplan_script = flow/floorplan.tcl
2_2_power_grid_script = flow/power_grid.tcl
2_3_scan_swap_script = flow/scan_swap.tcl
3_1_global_place_script = flow/global_place.tcl
3_2_scan_stitch_script = flow/scan_stitch.tcl
3_3_repair_script = flow/repair.tcl
3_4_detail_place_script = flow/detail_place.tcl

2_1_floorplan_input = $(NETLIST)
2_2_power_grid_input = $(LAYOUT_DIR)/2_1_floorplan.odb
2_3_scan_swap_input = $(LAYOUT_DIR)/2_2_power_grid.odb
3_1_global_place_input = $(LAYOUT_DIR)/2_3_scan_swap.odb
3_2_scan_stitch_input = $(LAYOUT_DIR)/3_1_global_place.odb
3_3_repair_input = $(LAYOUT_DIR)/3_2_scan_stitch.odb
3_4_detail_place_input = $(LAYOUT_DIR)/3_3_repair.odb

# Spare groups go in after the power grid and before the scan swap, so that
# their flops are swapped and stitched like every other flop.
ifeq ($(SPARE_CELLS),yes)
LAYOUT_STAGES := $(patsubst 2_2_power_grid,2_2_power_grid 2_2_spare_cells,$(LAYOUT_STAGES))
2_2_spare_cells_script = flow/spare_cells.tcl
2_2_spare_cells_input = $(LAYOUT_DIR)/2_2_power_grid.odb
2_3_scan_swap_input = $(LAYOUT_DIR)/2_2_spare_cells.odb
endif

# The gates that synthesis adds come with their test enable tied, so a
# stage after the scan swap puts it on scan_en, as the swap does for flops.
ifeq ($(SYNTH_CLOCK_GATING),yes)
LAYOUT_STAGES := $(patsubst 2_3_scan_swap,2_3_scan_swap 2_4_test_enable,$(LAYOUT_STAGES))
2_4_test_enable_script = flow/test_enable.tcl
2_4_test_enable_input = $(LAYOUT_DIR)/2_3_scan_swap.odb
3_1_global_place_input = $(LAYOUT_DIR)/2_4_test_enable.odb
floorplan: $(LAYOUT_DIR)/2_4_test_enable.odb
endif

LAYOUT_SETTINGS = $(NOTCH_TAPS) $(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_MARGIN) $(MACRO_STRIP) $(MACRO_GAP) \
    $(MACRO_HALO) $(SRAM_PIN_GRID) $(SRAM_PIN_OFFSET) $(CORRIDOR_CLEARANCE) $(CORRIDOR_HEIGHT) \
    $(BUS_STAGE_WIDTH) $(PIN_PITCH) $(BUS_STAGE_A_CELLS) $(BUS_STAGE_B_CELLS) $(RAIL_WIDTH) $(STRAP4_WIDTH) $(STRAP4_PITCH) $(STRAP5_WIDTH) \
    $(STRAP5_PITCH) $(TAP_CELL) $(TAP_DISTANCE) $(SCAN_CHAINS) $(SCAN_BALANCE) $(LOCKUP_CELL) \
    $(PLACE_DENSITY) $(TIE_PADDING) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(DONT_USE) $(LAYOUT_VERSION)
# Only the nine-macro floorplan reads the row assignment
ifeq ($(NOTCH_TAPS),4)
LAYOUT_SETTINGS += $(NINE_MACRO_ROWS)
endif
ifeq ($(SPARE_CELLS),yes)
LAYOUT_SETTINGS += $(SPARE_GROUP_AREA) $(SPARE_GROUP_SPAN) $(SPARE_BLOCKAGE) $(SPARE_TIE_CELL) $(SPARE_GROUP_CELLS)
endif

define layout_stage
$(eval $(call stamp,$(1),$($(1)_input) $($(1)_script) flow/setup.tcl $(FLOW_SDC) $(SRAM_LIBS) $(SRAM_LEFS),$(LAYOUT_SETTINGS)))
$(LAYOUT_DIR)/$(1).odb: $(STAMP_DIR)/$(1).sha
	@mkdir -p $(LAYOUT_DIR) $(REPORT_DIR) $(LOG_DIR)
	STAGE=$(1) STAGE_INPUT=$($(1)_input) $(LAYOUT_RUN) $($(1)_script) 2>&1 | tee $(LOG_DIR)/$(1).log; \
	    test $$$${PIPESTATUS[0]} -eq 0
endef
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(stage))))

floorplan: $(LAYOUT_DIR)/2_3_scan_swap.odb
place: $(LAYOUT_DIR)/3_4_detail_place.odb $(REPORT_DIR)/placed.txt $(REPORT_DIR)/placed.png

# Placed timing at the slow corner
$(eval $(call stamp,placed,$(LAYOUT_DIR)/3_4_detail_place.odb flow/report_placed.tcl flow/setup.tcl $(FLOW_SDC),$(LAYOUT_SETTINGS)))
$(REPORT_DIR)/placed.txt: $(STAMP_DIR)/placed.sha
	STAGE=placed STAGE_INPUT=$(LAYOUT_DIR)/3_4_detail_place.odb $(LAYOUT_RUN) flow/report_placed.tcl \
	    2>&1 | tee $(LOG_DIR)/placed.log; test $${PIPESTATUS[0]} -eq 0

# Picture of the placed layout, drawn by OpenROAD from the DEF
$(REPORT_DIR)/placed.png: $(LAYOUT_DIR)/3_4_detail_place.odb
	IMAGE_DEF=$(LAYOUT_DIR)/3_4_detail_place.def IMAGE_FILE=$@ \
	    $(IMAGE_RUN) flow/image.tcl > $(LOG_DIR)/image.log 2>&1
image: $(REPORT_DIR)/placed.png

# Picture of the spare groups on the placed layout
$(REPORT_DIR)/spares.png: $(LAYOUT_DIR)/3_4_detail_place.odb scripts/spare_picture.py
	$(PYTHON_EXE) scripts/spare_picture.py --def $(LAYOUT_DIR)/3_4_detail_place.def \
	    --lef $(CELL_LEF) $(SRAM_LEFS) --out $@
ifeq ($(SPARE_CELLS),yes)
place: $(REPORT_DIR)/spares.png
endif

# CI: synthesis through global placement and stitching, with the flow checks
$(eval $(call stamp,ci_checks,$(LAYOUT_DIR)/3_2_scan_stitch.odb flow/checks.tcl flow/setup.tcl $(FLOW_SDC),$(LAYOUT_SETTINGS)))
$(REPORT_DIR)/ci_checks.txt: $(STAMP_DIR)/ci_checks.sha
	STAGE=ci_checks STAGE_INPUT=$(LAYOUT_DIR)/3_2_scan_stitch.odb $(LAYOUT_RUN) flow/checks.tcl \
	    2>&1 | tee $(LOG_DIR)/ci_checks.log; test $${PIPESTATUS[0]} -eq 0

PLACED_DEF ?= $(LAYOUT_DIR)/3_2_scan_stitch.def
ci-flow: $(REPORT_DIR)/ci_checks.txt
	$(MAKE) --no-print-directory check-floorplan PLACED_DEF=$(LAYOUT_DIR)/3_2_scan_stitch.def

FLOORPLAN_START_DEF ?= $(LAYOUT_DIR)/2_3_scan_swap.def
spare_option = $(if $(filter yes,$(SPARE_CELLS)), --spares $(REPORT_DIR)/spare_groups.txt)$(if $(SPARES_USED), --spares-used $(SPARES_USED))
# A layout that must keep the macros of another names its DEF here
macro_option = $(if $(FLOORPLAN_MACRO_DEF), --macros-from $(FLOORPLAN_MACRO_DEF))
check-floorplan:
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --start-def $(FLOORPLAN_START_DEF) \
	    --config flow/config.mk \
	    --chains $(REPORT_DIR)/scan_chains.txt --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)$(spare_option)$(macro_option)

# The floorplan check must pass PLACED_DEF as it is, and fail a copy in
# which one clock gate's test enable is on a tie net, and one in which a
# macro has moved 10 um from its place in PLACED_DEF.
FLOORPLAN_FAULT_DIR = $(BUILD)/floorplan_faults
FLOORPLAN_FAULT_MACRO = u_vmap.g_512.u_macro
floorplan_check = python3 scripts/check_floorplan.py --start-def $(FLOORPLAN_START_DEF) --config flow/config.mk \
    --chains $(REPORT_DIR)/scan_chains.txt --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)$(spare_option)

.PHONY: check-floorplan-faults
check-floorplan-faults:
	@mkdir -p $(FLOORPLAN_FAULT_DIR) $(REPORT_DIR)
	python3 scripts/floorplan_fault.py --def $(PLACED_DEF) --output $(FLOORPLAN_FAULT_DIR)/tied_enable.def --tie-enable
	python3 scripts/floorplan_fault.py --def $(PLACED_DEF) --output $(FLOORPLAN_FAULT_DIR)/moved_macro.def \
	    --move $(FLOORPLAN_FAULT_MACRO) --by 10
	{ $(floorplan_check) --def $(PLACED_DEF) --macros-from $(PLACED_DEF) > $(FLOORPLAN_FAULT_DIR)/as_built.txt 2>&1 || \
	      { cat $(FLOORPLAN_FAULT_DIR)/as_built.txt; echo "FAIL $(PLACED_DEF) fails the floorplan check as it is"; exit 1; }; \
	  $(expect_fail) --name "clock gate with its test enable tied" --log $(FLOORPLAN_FAULT_DIR)/tied_enable.txt \
	      --expect '^FAIL clock gates: the test enable of ' -- \
	      $(floorplan_check) --def $(FLOORPLAN_FAULT_DIR)/tied_enable.def && \
	  $(expect_fail) --name "$(FLOORPLAN_FAULT_MACRO) moved 10 um" --log $(FLOORPLAN_FAULT_DIR)/moved_macro.txt \
	      --expect '^FAIL macro places: $(FLOORPLAN_FAULT_MACRO) ' -- \
	      $(floorplan_check) --def $(FLOORPLAN_FAULT_DIR)/moved_macro.def --macros-from $(PLACED_DEF); \
	} 2>&1 | tee $(REPORT_DIR)/check_floorplan_faults.txt; test $${PIPESTATUS[0]} -eq 0

# Routing to GDS and the hand-off views; own checks and the IHP reference; CI
-include flow/route.mk
-include checks.mk
-include ci.mk
-include reports.mk
-include proofs.mk
-include density.mk
-include eco.mk
-include taps4.mk
-include any.mk
-include any_checks.mk
-include power.mk
-include flow/spare_eco.mk
-include lp.mk
-include coh.mk

# The hand-off sets of releases 1.1, 2.0, 2.1, 2.2 and 2.2.1 beside that of
# 1.0, from the first make
ifndef LAYOUT_FROZEN
ifndef DERIVATIVE
views: eco-views taps4-views any-views lp-views coh-views
endif
endif

# Sign-off: the whole layout and its views from the committed sources, then
# the sign-off command and the project's own checks, for release 1.0, for
# release 1.1, the ECO on the 1.0 layout, for release 2.0, the four-tap
# derivative, for release 2.1, the metal-only change on the 2.0 layout, for
# release 2.2, the four-tap block with clock gating, and for release 2.2.1,
# 2.2 with the coherence test mended, each a layout of its own.
# The configurations name files
# under build/, so this runs with the default BUILD. The own checks run
# beside the sign-off command, and those that read its reports after it.
# Every part runs, and the target fails if any did.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv
OWN_CHECKS = scan-sim xcheck equiv-final ihp-timing ihp-sim check-floorplan density lag-proof start-check \
    clock-insertion lef-pins
OWN_CHECKS_AFTER = handoff-timing handoff-timing-faults risk-paths

# $(call signoff_release,CONFIGURATION,OUT,LOG,CHECKS,CHECKS_AFTER)
define signoff_release
mkdir -p $(dir $(3)); \
env -u FLOW_MODE_PINS_FREE signoff run $(1) --out $(2) $(SIGNOFF_FLAGS) > $(3) 2>&1 & signoff_pid=$$!; \
for check in $(4); do \
    $(MAKE) --no-print-directory $$check PLACED_DEF=$(LAYOUT_DIR)/6_final.def || { echo "signoff: $$check failed"; failed=1; }; \
done; \
wait $$signoff_pid || failed=1; \
cat $(3); \
for check in $(5); do \
    $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; failed=1; }; \
done
endef

# The releases run in two streams. Two streams that ran 2.2 beside 2.0 and
# 1.0 ran out of memory at commit 25f0966: a four-tap sign-off with its own
# checks peaks near 22 GB in its first 16 minutes and holds about 13 GB
# after it, and three at once took the machine's 47 GB. So each four-tap
# sign-off holds a lock for its whole run, and at most one three-tap and one
# four-tap sign-off run at a time.
#   stream 1: builds 1.0 and 1.1; signs off 1.0 and 1.1; builds 2.2, once
#             stream 2 has built the 2.0 floorplan that it reads; signs
#             off 2.2
#   stream 2: builds 2.0 and 2.1; signs off 2.0 and 2.1; builds 2.2.1, once
#             stream 1 has built the 2.2 copy and layout that it reads;
#             signs off 2.2.1
# Each stream's builds stay in folders of their own, and the streams'
# logs are printed once both have ended.
SIGNOFF_STREAM_DIR = $(BUILD)/signoff/streams
SIGNOFF_STREAM_2_BUILT = $(SIGNOFF_STREAM_DIR)/stream_2.built
SIGNOFF_STREAM_2_FAILED = $(SIGNOFF_STREAM_DIR)/stream_2.failed
SIGNOFF_LP_BUILT = $(SIGNOFF_STREAM_DIR)/lp.built
SIGNOFF_LP_FAILED = $(SIGNOFF_STREAM_DIR)/lp.failed
FOUR_TAP_LOCK = $(SIGNOFF_STREAM_DIR)/four_tap.lock

# $(call four_tap_release,...): signoff_release with the four-tap lock held
define four_tap_release
exec 9> $(FOUR_TAP_LOCK); flock 9; \
$(call signoff_release,$(1),$(2),$(3),$(4),$(5)); \
flock -u 9
endef

.PHONY: signoff signoff-build-1 signoff-build-2 signoff-build-lp signoff-build-coh signoff-stream-1 signoff-stream-2
signoff:
	@mkdir -p $(SIGNOFF_STREAM_DIR)
	@rm -f $(SIGNOFF_STREAM_2_BUILT) $(SIGNOFF_STREAM_2_FAILED) $(SIGNOFF_LP_BUILT) $(SIGNOFF_LP_FAILED)
	@failed=0; \
	$(MAKE) --no-print-directory signoff-stream-1 > $(SIGNOFF_STREAM_DIR)/stream_1.log 2>&1 & stream_1=$$!; \
	$(MAKE) --no-print-directory signoff-stream-2 > $(SIGNOFF_STREAM_DIR)/stream_2.log 2>&1 & stream_2=$$!; \
	wait $$stream_1 || { echo "signoff: stream 1 failed"; failed=1; }; \
	wait $$stream_2 || { echo "signoff: stream 2 failed"; failed=1; }; \
	cat $(SIGNOFF_STREAM_DIR)/stream_1.log $(SIGNOFF_STREAM_DIR)/stream_2.log; \
	exit $$failed

signoff-build-1: layout $(HANDOFF_FILES) $(HANDOFF_DIR)/manifest.sha256 eco-layout eco-views
signoff-build-2: taps4-layout taps4-views taps4-src any-layout any-views any-src
signoff-build-lp: lp-layout lp-views lp-src
signoff-build-coh: coh-layout coh-views coh-src

# Release 2.2.1 alone, with the 2.2 layout that its frozen table reads
.PHONY: signoff-coh
signoff-coh:
	@failed=0; \
	if $(MAKE) --no-print-directory lp-layout signoff-build-coh; then \
	    $(call signoff_release,signoff/crocoite_pws_4tap_coh.toml,$(COH_SIGNOFF_OUT),$(COH_SIGNOFF_LOG),$(COH_OWN_CHECKS),$(COH_OWN_CHECKS_AFTER)); \
	else echo "signoff: the 2.2.1 build failed"; failed=1; fi; \
	exit $$failed

signoff-stream-1:
	@failed=0; \
	if $(MAKE) --no-print-directory signoff-build-1; then \
	    $(call signoff_release,signoff/crocoite_pws.toml,$(SIGNOFF_OUT),$(SIGNOFF_LOG),$(OWN_CHECKS),$(OWN_CHECKS_AFTER)); \
	    $(call signoff_release,signoff/crocoite_pws_eco.toml,$(ECO_SIGNOFF_OUT),$(ECO_SIGNOFF_LOG),$(ECO_OWN_CHECKS),$(ECO_OWN_CHECKS_AFTER)); \
	else echo "signoff: the 1.0 and 1.1 builds failed"; failed=1; fi; \
	while [[ ! -e $(SIGNOFF_STREAM_2_BUILT) && ! -e $(SIGNOFF_STREAM_2_FAILED) ]]; do sleep 20; done; \
	if [[ -e $(SIGNOFF_STREAM_2_FAILED) ]]; then \
	    echo "signoff: 2.2 not built, since the 2.0 and 2.1 builds failed"; failed=1; touch $(SIGNOFF_LP_FAILED); \
	elif $(MAKE) --no-print-directory signoff-build-lp; then \
	    touch $(SIGNOFF_LP_BUILT); \
	    $(call four_tap_release,signoff/crocoite_pws_4tap_lp.toml,$(LP_SIGNOFF_OUT),$(LP_SIGNOFF_LOG),$(LP_OWN_CHECKS),$(LP_OWN_CHECKS_AFTER)); \
	else echo "signoff: the 2.2 build failed"; failed=1; touch $(SIGNOFF_LP_FAILED); fi; \
	exit $$failed

signoff-stream-2:
	@failed=0; \
	if $(MAKE) --no-print-directory signoff-build-2; then \
	    touch $(SIGNOFF_STREAM_2_BUILT); \
	    $(call four_tap_release,signoff/crocoite_pws_4tap.toml,$(TAPS4_SIGNOFF_OUT),$(TAPS4_SIGNOFF_LOG),$(TAPS4_OWN_CHECKS),$(TAPS4_OWN_CHECKS_AFTER)); \
	    $(call four_tap_release,signoff/crocoite_pws_4tap_eco.toml,$(ANY_SIGNOFF_OUT),$(ANY_SIGNOFF_LOG),$(ANY_OWN_CHECKS),$(ANY_OWN_CHECKS_AFTER)); \
	else echo "signoff: the 2.0 and 2.1 builds failed"; touch $(SIGNOFF_STREAM_2_FAILED); failed=1; fi; \
	while [[ ! -e $(SIGNOFF_LP_BUILT) && ! -e $(SIGNOFF_LP_FAILED) ]]; do sleep 20; done; \
	if [[ -e $(SIGNOFF_LP_FAILED) ]]; then \
	    echo "signoff: 2.2.1 not built, since the 2.2 build failed"; failed=1; \
	elif $(MAKE) --no-print-directory signoff-build-coh; then \
	    $(call four_tap_release,signoff/crocoite_pws_4tap_coh.toml,$(COH_SIGNOFF_OUT),$(COH_SIGNOFF_LOG),$(COH_OWN_CHECKS),$(COH_OWN_CHECKS_AFTER)); \
	else echo "signoff: the 2.2.1 build failed"; failed=1; fi; \
	exit $$failed

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(REPORT_DIR) $(LOG_DIR) $(STAMP_DIR) $(VIEW_DIR) $(BUILD)/count \
	    $(HANDOFF_DIR) $(BUILD)/handoff_check

FORCE:
