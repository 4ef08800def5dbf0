# Clock tree to GDS, clock reports and the hand-off views

HANDOFF_DIR = $(BUILD)/handoff
GDS_FILE = $(LAYOUT_DIR)/$(DESIGN).gds

export SHIFT_SDC FAST_LIB RC_RULES_SLOW RC_RULES_TYPICAL RC_RULES_FAST
export CTS_BUFFERS CTS_ROOT_BUFFER CTS_MAX_SKEW CTS_MAX_SLEW CTS_TOOL_ARGS CLOCK_ROUTING_LAYERS
export SETUP_MARGIN HOLD_MARGIN SLEW_MARGIN CAP_MARGIN GRT_ADJUSTMENTS ANTENNA_DIODE ANTENNA_MARGIN
export DRT_END_ITERATION FILL_CELLS HANDOFF_DIR SCAN_ENABLE_FANOUT PADDED_CELLS

.PHONY: cts route final gds views layout clocks handoff-timing handoff-timing-faults

# Stages, each from the saved result of the one before
ROUTE_STAGES = 4_1_cts 4_2_cts_repair 5_1_global_route 5_2_detail_route 5_3_hold_eco 5_4_fill 6_final
4_1_cts_script = flow/cts.tcl
4_2_cts_repair_script = flow/cts_repair.tcl
5_1_global_route_script = flow/global_route.tcl
5_2_detail_route_script = flow/detail_route.tcl
5_3_hold_eco_script = flow/hold_eco.tcl
5_4_fill_script = flow/fill.tcl
6_final_script = flow/final.tcl

4_1_cts_input = $(LAYOUT_DIR)/3_4_detail_place.odb
4_2_cts_repair_input = $(LAYOUT_DIR)/4_1_cts.odb
5_1_global_route_input = $(LAYOUT_DIR)/4_2_cts_repair.odb
5_2_detail_route_input = $(LAYOUT_DIR)/5_1_global_route.odb
5_3_hold_eco_input = $(LAYOUT_DIR)/5_2_detail_route.odb
5_3_hold_eco_extra = $(LAYOUT_DIR)/5_2_detail_route.slow.spef $(LAYOUT_DIR)/5_2_detail_route.fast.spef
5_3_hold_eco_env = ECO_SPEF_BASE=$(LAYOUT_DIR)/5_2_detail_route ECO_DELAY_CELL=$(ECO_DELAY_CELL) ECO_SETUP_FLOOR=$(ECO_SETUP_FLOOR) \
    ECO_PORT_ALLOWANCE=$(ECO_PORT_ALLOWANCE)
5_4_fill_input = $(LAYOUT_DIR)/5_3_hold_eco.odb
6_final_input = $(LAYOUT_DIR)/5_4_fill.odb

ROUTE_COMMON = flow/route_setup.tcl $(FLOW_SDC) $(SHIFT_SDC) $(SRAM_LIBS) $(SRAM_LEFS)
ROUTE_SETTINGS = $(FAST_LIB) $(RC_RULES_SLOW) $(RC_RULES_TYPICAL) $(RC_RULES_FAST) \
    $(CTS_BUFFERS) $(CTS_ROOT_BUFFER) $(CTS_MAX_SKEW) $(CTS_MAX_SLEW) $(CTS_TOOL_ARGS) $(CLOCK_ROUTING_LAYERS) \
    $(SETUP_MARGIN) $(HOLD_MARGIN) $(SLEW_MARGIN) $(CAP_MARGIN) $(GRT_ADJUSTMENTS) $(ANTENNA_DIODE) \
    $(ANTENNA_MARGIN) $(DRT_END_ITERATION) $(FILL_CELLS) $(SCAN_ENABLE_FANOUT) $(PADDED_CELLS) \
    $(ECO_DELAY_CELL) $(ECO_SETUP_FLOOR) $(ECO_PORT_ALLOWANCE)

define route_stage
$(eval $(call stamp,$(1),$($(1)_input) $($(1)_extra) $($(1)_script) $(ROUTE_COMMON),$(LAYOUT_SETTINGS) $(ROUTE_SETTINGS)))
$(LAYOUT_DIR)/$(1).odb: $(STAMP_DIR)/$(1).sha
	@mkdir -p $(LAYOUT_DIR) $(REPORT_DIR) $(LOG_DIR)
	STAGE=$(1) STAGE_INPUT=$($(1)_input) $($(1)_env) $(LAYOUT_RUN) $($(1)_script) 2>&1 | tee $(LOG_DIR)/$(1).log; \
	    test $$$${PIPESTATUS[0]} -eq 0
endef
$(foreach stage,$(ROUTE_STAGES),$(eval $(call route_stage,$(stage))))

$(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.v $(LAYOUT_DIR)/6_final.pg.v: $(LAYOUT_DIR)/6_final.odb ;
$(LAYOUT_DIR)/6_final.%.spef: $(LAYOUT_DIR)/6_final.odb ;

# Parasitics of the routed layout for the hold repair, from the same
# extraction as the hand-off views
slow_ECO_RULES = $(RC_RULES_SLOW)
fast_ECO_RULES = $(RC_RULES_FAST)
$(LAYOUT_DIR)/5_2_detail_route.%.spef: $(LAYOUT_DIR)/5_2_detail_route.odb flow/extract.tcl
	EXTRACT_DEF=$(LAYOUT_DIR)/5_2_detail_route.def EXTRACT_RULES=$($*_ECO_RULES) EXTRACT_SPEF=$@ \
	    VIA_RESISTANCE_LEF=$(VIA_RESISTANCE_LEF) $(HANDOFF_OPENROAD) flow/extract.tcl \
	    > $(LOG_DIR)/eco_extract_$*.log 2>&1 || { tail -20 $(LOG_DIR)/eco_extract_$*.log; exit 1; }

# Clock skew and insertion delay, by mode, after the tree and on the final layout
CLOCK_MODES = func shift
$(REPORT_DIR)/clocks_cts_%.txt: $(LAYOUT_DIR)/4_2_cts_repair.odb flow/report_clocks.tcl constraints/%.sdc
	STAGE=clocks STAGE_INPUT=$< CLOCK_MODE=$* CLOCK_REPORT=$(@F) $(LAYOUT_RUN) flow/report_clocks.tcl \
	    > $(LOG_DIR)/clocks_cts_$*.log 2>&1 || { tail -20 $(LOG_DIR)/clocks_cts_$*.log; exit 1; }

$(REPORT_DIR)/clocks_final_%.txt: $(LAYOUT_DIR)/$(FINAL_STAGE).odb flow/report_clocks.tcl constraints/%.sdc
	STAGE=clocks STAGE_INPUT=$< CLOCK_MODE=$* CLOCK_REPORT=$(@F) SPEF_BASE=$(LAYOUT_DIR)/$(FINAL_STAGE) \
	    $(LAYOUT_RUN) flow/report_clocks.tcl > $(LOG_DIR)/clocks_final_$*.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/clocks_final_$*.log; exit 1; }

# GDS from the final DEF, with the kit's cell layouts and the SRAMs'
# A frozen layout comes with its GDS, which is read and never written here.
ifndef LAYOUT_FROZEN
$(eval $(call stamp,gds,$(LAYOUT_DIR)/6_final.def flow/gds_merge.py $(SRAM_LEFS),$(KLAYOUT_TECH) $(TECH_LEF) $(CELL_LEF) $(CELL_GDS) $(SRAM_GDS)))
$(GDS_FILE): $(STAMP_DIR)/gds.sha
	$(PYTHON_EXE) flow/gds_merge.py --def $(LAYOUT_DIR)/6_final.def --top $(DESIGN) --tech $(KLAYOUT_TECH) \
	    --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) --gds $(CELL_GDS) $(SRAM_GDS) --out $@ \
	    2>&1 | tee $(LOG_DIR)/gds.log; test $${PIPESTATUS[0]} -eq 0
endif

# Hand-off views
# Every view is built from the final database into one folder, with a
# manifest of their checksums and the commit.
HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES = func shift
ss_VIEW_LIB = $(SLOW_LIB)
tt_VIEW_LIB = $(TYPICAL_LIB)
ff_VIEW_LIB = $(FAST_LIB)
ss_RC_RULES = $(RC_RULES_SLOW)
tt_RC_RULES = $(RC_RULES_TYPICAL)
ff_RC_RULES = $(RC_RULES_FAST)
ss_CORNER_NAME = ss_100C_1v60
tt_CORNER_NAME = tt_025C_1v80
ff_CORNER_NAME = ff_n40C_1v95
KIT_SRAM_LIBS = $(SRAM_MACROS:%=$(SRAM_DIR)/lib/%_TT_1p8V_25C.lib)
SDC_HELPER = /opt/signoff/sdc.tcl

# Parasitics
# The router's own extraction gave about 20% more capacitance a net than
# OpenRCX with the same rules, and the platform's technology LEF leaves the
# vias without resistance. The hand-off takes OpenRCX on the final DEF, with
# the via resistance of the kit's nominal technology LEF at every corner.
VIA_RESISTANCE_LEF = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef

$(HANDOFF_DIR)/$(DESIGN)_%.spef: $(LAYOUT_DIR)/$(FINAL_STAGE).def flow/extract.tcl $(SRAM_LEFS)
	@mkdir -p $(@D) $(LOG_DIR)
	EXTRACT_DEF=$< EXTRACT_RULES=$($*_RC_RULES) EXTRACT_SPEF=$@ VIA_RESISTANCE_LEF=$(VIA_RESISTANCE_LEF) \
	    $(HANDOFF_OPENROAD) flow/extract.tcl > $(LOG_DIR)/handoff_extract_$*.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/handoff_extract_$*.log; exit 1; }

# Timing models, each corner in a session of its own, and the abstract
$(LAYOUT_DIR)/view.sdc: $(FLOW_SDC)
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(LAYOUT_DIR)/$(FINAL_STAGE).odb $(HANDOFF_DIR)/$(DESIGN)_%.spef $(LAYOUT_DIR)/view.sdc flow/views.tcl
	FLOW_MODE_PINS_FREE=0 VIEW_CORNER=$* VIEW_LIB=$($*_VIEW_LIB) VIEW_SPEF=$(HANDOFF_DIR)/$(DESIGN)_$*.spef \
	    VIEW_SDC=$(LAYOUT_DIR)/view.sdc VIEW_LEF=$(if $(filter tt,$*),$(HANDOFF_DIR)/$(DESIGN).lef) \
	    STAGE_INPUT=$(LAYOUT_DIR)/$(FINAL_STAGE).odb $(LAYOUT_RUN) flow/views.tcl \
	    > $(LOG_DIR)/views_$*.log 2>&1 || { tail -20 $(LOG_DIR)/views_$*.log; exit 1; }

$(HANDOFF_DIR)/$(DESIGN).lef: $(HANDOFF_DIR)/$(DESIGN)_tt.lib ;

# Layout and netlists
$(HANDOFF_DIR)/$(DESIGN).gds: $(GDS_FILE)
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/$(DESIGN).v: $(LAYOUT_DIR)/$(FINAL_STAGE).v
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/$(DESIGN).pg.v: $(LAYOUT_DIR)/$(FINAL_STAGE).pg.v
	@mkdir -p $(@D)
	cp $< $@

# Constraints, one file a mode and corner
# The SDC counts port budgets from the clock's mean arrival at the
# registers, which differs by corner. Each file has those arrivals as
# numbers, taken as OpenSTA takes them in the sign-off's session. OpenROAD
# on the final DEF picks the same reference registers as the sign-off,
# where the router's session picked others and moved port slacks by 10 ps.
handoff_sdc_env = env -u SDC_DRIVER_CELL -u SDC_TYPICAL_MACROS FLOW_MODE_PINS_FREE=0 \
    HANDOFF_LEF="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" HANDOFF_DEF=$(LAYOUT_DIR)/$(FINAL_STAGE).def

define handoff_sdc
$(HANDOFF_DIR)/$(1)_$(2).sdc: constraints/$(1).sdc $(LAYOUT_DIR)/$(FINAL_STAGE).def $(HANDOFF_DIR)/$(DESIGN)_$(2).spef \
    scripts/handoff_sdc.tcl $(SDC_HELPER)
	$$(handoff_sdc_env) HANDOFF_TREE=1 HANDOFF_CORNER=$$($(2)_CORNER_NAME) HANDOFF_SOURCE_SDC=$$< \
	    HANDOFF_LIBERTY="$$($(2)_VIEW_LIB) $$(KIT_SRAM_LIBS)" HANDOFF_SPEF=$$(HANDOFF_DIR)/$$(DESIGN)_$(2).spef \
	    HANDOFF_OUTPUT=$$@ $$(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl > $$(LOG_DIR)/handoff_sdc_$(1)_$(2).log 2>&1 \
	    || { tail -20 $$(LOG_DIR)/handoff_sdc_$(1)_$(2).log; rm -f $$@; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc,$(mode),$(corner)))))

HANDOFF_SDC_FILES = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(mode)_%.sdc))
HANDOFF_FILES = $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).lef \
    $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(DESIGN)_%.lib) $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN).pg.v \
    $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(DESIGN)_%.spef) $(HANDOFF_SDC_FILES) \
    $(HANDOFF_DIR)/$(DESIGN)_ihp.v $(HANDOFF_DIR)/func_ihp.sdc

# Manifest
$(HANDOFF_DIR)/manifest.sha256: $(HANDOFF_FILES)
	commit=$$(git describe --always --dirty --abbrev=40) && \
	{ echo "# $(DESIGN) hand-off views, commit $$commit"; \
	  cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_FILES)); } > $@.new
	mv $@.new $@

# Hand-off timing check
# Each mode at ss and ff, in a fresh OpenSTA session of the kit's Liberty,
# the hand-off netlist, parasitics and constraints, must give the sign-off's
# worst setup and hold, and every endpoint's slack, within 10 ps.
HANDOFF_CHECK_DIR = $(BUILD)/handoff_check
HANDOFF_CHECK_CORNERS = ss ff
SIGNOFF_TIMING ?= $(SIGNOFF_OUT)/timing
HANDOFF_TOLERANCE = 0.010

handoff_timing_run = CHECK_LIBERTY="$($(2)_VIEW_LIB) $(KIT_SRAM_LIBS)" CHECK_NETLIST=$(HANDOFF_DIR)/$(DESIGN).v \
    CHECK_SPEF=$(HANDOFF_DIR)/$(DESIGN)_$(2).spef CHECK_SDC=$(3) $(STA_RUN) scripts/handoff_timing.tcl
handoff_timing_compare = python3 scripts/handoff_timing.py --signoff $(SIGNOFF_TIMING) --tolerance $(HANDOFF_TOLERANCE)

define handoff_check
$(HANDOFF_CHECK_DIR)/$(1)_$(2).log: $(HANDOFF_DIR)/$(1)_$(2).sdc $(HANDOFF_DIR)/$(DESIGN)_$(2).spef \
    $(HANDOFF_DIR)/$(DESIGN).v scripts/handoff_timing.tcl
	@mkdir -p $$(@D)
	$$(call handoff_timing_run,$(1),$(2),$$<) > $$@.new 2>&1 || { tail -20 $$@.new; exit 1; }
	mv $$@.new $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS),$(eval $(call handoff_check,$(mode),$(corner)))))

handoff-timing: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECK_CORNERS:%=$(HANDOFF_CHECK_DIR)/$(mode)_%.log))
	@mkdir -p $(REPORT_DIR)
	$(handoff_timing_compare) --logs $(HANDOFF_CHECK_DIR) --modes $(HANDOFF_MODES) \
	    --corners $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(corner)=$($(corner)_CORNER_NAME)) \
	    2>&1 | tee $(REPORT_DIR)/handoff_timing.txt; test $${PIPESTATUS[0]} -eq 0

# A hand-off SDC with one output delay 20 ps off must fail the check
HANDOFF_FAULT_DIR = $(HANDOFF_CHECK_DIR)/faults

handoff-timing-faults: $(HANDOFF_DIR)/func_ss.sdc $(HANDOFF_DIR)/$(DESIGN)_ss.spef $(HANDOFF_DIR)/$(DESIGN).v
	@mkdir -p $(HANDOFF_FAULT_DIR) $(REPORT_DIR)
	python3 scripts/handoff_sdc_fault.py --sdc $< --output $(HANDOFF_FAULT_DIR)/func_ss.sdc \
	    --line '^set_output_delay -clock clk -max .*smp_ready' --add 0.020
	$(call handoff_timing_run,func,ss,$(HANDOFF_FAULT_DIR)/func_ss.sdc) > $(HANDOFF_FAULT_DIR)/func_ss.log 2>&1 \
	    || { tail -20 $(HANDOFF_FAULT_DIR)/func_ss.log; exit 1; }
	python3 scripts/expect_fail.py --name "smp_ready output delay 20 ps off" \
	    --log $(HANDOFF_FAULT_DIR)/compare.txt --expect '^FAIL hand-off timing' --expect 'endpoint smp_ready' -- \
	    $(handoff_timing_compare) --logs $(HANDOFF_FAULT_DIR) --modes func --corners ss=$(ss_CORNER_NAME) \
	    2>&1 | tee $(REPORT_DIR)/handoff_timing_faults.txt; test $${PIPESTATUS[0]} -eq 0

# Targets
cts: $(LAYOUT_DIR)/4_2_cts_repair.odb $(CLOCK_MODES:%=$(REPORT_DIR)/clocks_cts_%.txt)
route: $(LAYOUT_DIR)/5_2_detail_route.odb
final: $(LAYOUT_DIR)/6_final.odb $(CLOCK_MODES:%=$(REPORT_DIR)/clocks_final_%.txt)
gds: $(GDS_FILE)
views: $(HANDOFF_FILES) $(HANDOFF_DIR)/manifest.sha256
clocks: $(CLOCK_MODES:%=$(REPORT_DIR)/clocks_cts_%.txt) $(CLOCK_MODES:%=$(REPORT_DIR)/clocks_final_%.txt)
layout: final gds $(REPORT_DIR)/final.png

# Picture of the routed layout, drawn by OpenROAD from the DEF
$(REPORT_DIR)/final.png: $(LAYOUT_DIR)/$(FINAL_STAGE).def
	IMAGE_DEF=$< IMAGE_FILE=$@ \
	    $(IMAGE_RUN) flow/image.tcl > $(LOG_DIR)/image_final.log 2>&1

# IHP reference: its netlist, and the constraints it is timed with, before
# a clock tree, so that port delays count from the clock edge. Its settings
# come from checks.mk, which is read after this file, so these prerequisites
# are expanded once all files are read.
.SECONDEXPANSION:
$(HANDOFF_DIR)/$(DESIGN)_ihp.v: $$(IHP_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/func_ihp.sdc: $$(IHP_NETLIST) $$(IHP_SDC) scripts/handoff_sdc.tcl $(SDC_HELPER)
	@mkdir -p $(@D) $(LOG_DIR)
	env $(IHP_SDC_ENV) FLOW_MODE_PINS_FREE=0 HANDOFF_TREE=0 HANDOFF_CORNER=ihp_slow \
	    HANDOFF_SOURCE_SDC=$(IHP_SDC) HANDOFF_LIBERTY="$(IHP_SLOW_LIB) $(IHP_SRAM_LIBS)" \
	    HANDOFF_LEF="$(IHP_LEFS)" HANDOFF_NETLIST=$(IHP_NETLIST) HANDOFF_OUTPUT=$@ \
	    $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl > $(LOG_DIR)/handoff_sdc_ihp.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/handoff_sdc_ihp.log; rm -f $@; exit 1; }
