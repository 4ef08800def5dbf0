# Clock tree to GDS, clock reports and the hand-off views

HANDOFF_DIR = $(BUILD)/handoff
GDS_FILE = $(LAYOUT_DIR)/$(DESIGN).gds

export SHIFT_SDC FAST_LIB RC_RULES_SLOW RC_RULES_TYPICAL RC_RULES_FAST
export CTS_BUFFERS CTS_ROOT_BUFFER CTS_MAX_SKEW CTS_MAX_SLEW CTS_TOOL_ARGS CLOCK_ROUTING_LAYERS
export SETUP_MARGIN HOLD_MARGIN SLEW_MARGIN CAP_MARGIN GRT_ADJUSTMENTS ANTENNA_DIODE ANTENNA_MARGIN
export DRT_END_ITERATION FILL_CELLS HANDOFF_DIR SCAN_ENABLE_FANOUT PADDED_CELLS

.PHONY: cts route final gds views layout clocks

# Stages, each from the saved result of the one before
ROUTE_STAGES = 4_1_cts 4_2_cts_repair 5_1_global_route 5_2_detail_route 5_3_fill 6_final
4_1_cts_script = flow/cts.tcl
4_2_cts_repair_script = flow/cts_repair.tcl
5_1_global_route_script = flow/global_route.tcl
5_2_detail_route_script = flow/detail_route.tcl
5_3_fill_script = flow/fill.tcl
6_final_script = flow/final.tcl

4_1_cts_input = $(LAYOUT_DIR)/3_4_detail_place.odb
4_2_cts_repair_input = $(LAYOUT_DIR)/4_1_cts.odb
5_1_global_route_input = $(LAYOUT_DIR)/4_2_cts_repair.odb
5_2_detail_route_input = $(LAYOUT_DIR)/5_1_global_route.odb
5_3_fill_input = $(LAYOUT_DIR)/5_2_detail_route.odb
6_final_input = $(LAYOUT_DIR)/5_3_fill.odb

ROUTE_COMMON = flow/route_setup.tcl $(FLOW_SDC) $(SHIFT_SDC) $(SRAM_LIBS) $(SRAM_LEFS)
ROUTE_SETTINGS = $(FAST_LIB) $(RC_RULES_SLOW) $(RC_RULES_TYPICAL) $(RC_RULES_FAST) \
    $(CTS_BUFFERS) $(CTS_ROOT_BUFFER) $(CTS_MAX_SKEW) $(CTS_MAX_SLEW) $(CTS_TOOL_ARGS) $(CLOCK_ROUTING_LAYERS) \
    $(SETUP_MARGIN) $(HOLD_MARGIN) $(SLEW_MARGIN) $(CAP_MARGIN) $(GRT_ADJUSTMENTS) $(ANTENNA_DIODE) \
    $(ANTENNA_MARGIN) $(DRT_END_ITERATION) $(FILL_CELLS) $(SCAN_ENABLE_FANOUT) $(PADDED_CELLS)

define route_stage
$(eval $(call stamp,$(1),$($(1)_input) $($(1)_script) $(ROUTE_COMMON),$(LAYOUT_SETTINGS) $(ROUTE_SETTINGS)))
$(LAYOUT_DIR)/$(1).odb: $(STAMP_DIR)/$(1).sha
	@mkdir -p $(LAYOUT_DIR) $(REPORT_DIR) $(LOG_DIR)
	STAGE=$(1) STAGE_INPUT=$($(1)_input) $(LAYOUT_RUN) $($(1)_script) 2>&1 | tee $(LOG_DIR)/$(1).log; \
	    test $$$${PIPESTATUS[0]} -eq 0
endef
$(foreach stage,$(ROUTE_STAGES),$(eval $(call route_stage,$(stage))))

$(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.v $(LAYOUT_DIR)/6_final.pg.v: $(LAYOUT_DIR)/6_final.odb ;
$(LAYOUT_DIR)/6_final.%.spef: $(LAYOUT_DIR)/6_final.odb ;

# Clock skew and insertion delay, by mode, after the tree and on the final layout
CLOCK_MODES = func shift
$(REPORT_DIR)/clocks_cts_%.txt: $(LAYOUT_DIR)/4_2_cts_repair.odb flow/report_clocks.tcl constraints/%.sdc
	STAGE=clocks STAGE_INPUT=$< CLOCK_MODE=$* CLOCK_REPORT=$(@F) $(LAYOUT_RUN) flow/report_clocks.tcl \
	    > $(LOG_DIR)/clocks_cts_$*.log 2>&1 || { tail -20 $(LOG_DIR)/clocks_cts_$*.log; exit 1; }

$(REPORT_DIR)/clocks_final_%.txt: $(LAYOUT_DIR)/6_final.odb flow/report_clocks.tcl constraints/%.sdc
	STAGE=clocks STAGE_INPUT=$< CLOCK_MODE=$* CLOCK_REPORT=$(@F) SPEF_BASE=$(LAYOUT_DIR)/6_final \
	    $(LAYOUT_RUN) flow/report_clocks.tcl > $(LOG_DIR)/clocks_final_$*.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/clocks_final_$*.log; exit 1; }

# GDS from the final DEF, with the kit's cell layouts and the SRAMs'
$(eval $(call stamp,gds,$(LAYOUT_DIR)/6_final.def flow/gds_merge.py $(SRAM_LEFS),$(KLAYOUT_TECH) $(TECH_LEF) $(CELL_LEF) $(CELL_GDS) $(SRAM_GDS)))
$(GDS_FILE): $(STAMP_DIR)/gds.sha
	$(PYTHON_EXE) flow/gds_merge.py --def $(LAYOUT_DIR)/6_final.def --top $(DESIGN) --tech $(KLAYOUT_TECH) \
	    --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) --gds $(CELL_GDS) $(SRAM_GDS) --out $@ \
	    2>&1 | tee $(LOG_DIR)/gds.log; test $${PIPESTATUS[0]} -eq 0

# Hand-off views: a timing model per corner, each in a session of its own,
# the abstract, the netlist, the parasitics and the constraints
VIEW_CORNERS = slow typical fast
slow_VIEW_LIB = $(SLOW_LIB)
typical_VIEW_LIB = $(TYPICAL_LIB)
fast_VIEW_LIB = $(FAST_LIB)

$(HANDOFF_DIR)/view.sdc: $(FLOW_SDC)
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final.%.spef $(HANDOFF_DIR)/view.sdc flow/views.tcl
	FLOW_MODE_PINS_FREE=0 VIEW_CORNER=$* VIEW_LIB=$($*_VIEW_LIB) VIEW_SPEF=$(LAYOUT_DIR)/6_final.$*.spef \
	    VIEW_SDC=$(HANDOFF_DIR)/view.sdc STAGE_INPUT=$(LAYOUT_DIR)/6_final.odb $(LAYOUT_RUN) flow/views.tcl \
	    > $(LOG_DIR)/views_$*.log 2>&1 || { tail -20 $(LOG_DIR)/views_$*.log; exit 1; }

$(HANDOFF_DIR)/$(DESIGN).lef: $(HANDOFF_DIR)/$(DESIGN)_typical.lib ;

$(HANDOFF_DIR)/$(DESIGN).v: $(LAYOUT_DIR)/6_final.v
	cp $< $@
$(HANDOFF_DIR)/$(DESIGN).pg.v: $(LAYOUT_DIR)/6_final.pg.v
	cp $< $@
$(HANDOFF_DIR)/$(DESIGN)_%.spef: $(LAYOUT_DIR)/6_final.%.spef
	cp $< $@
$(HANDOFF_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

HANDOFF_FILES = $(VIEW_CORNERS:%=$(HANDOFF_DIR)/$(DESIGN)_%.lib) $(HANDOFF_DIR)/$(DESIGN).lef \
    $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN).pg.v $(VIEW_CORNERS:%=$(HANDOFF_DIR)/$(DESIGN)_%.spef) \
    $(CLOCK_MODES:%=$(HANDOFF_DIR)/%.sdc)

# Targets
cts: $(LAYOUT_DIR)/4_2_cts_repair.odb $(CLOCK_MODES:%=$(REPORT_DIR)/clocks_cts_%.txt)
route: $(LAYOUT_DIR)/5_2_detail_route.odb
final: $(LAYOUT_DIR)/6_final.odb $(CLOCK_MODES:%=$(REPORT_DIR)/clocks_final_%.txt)
gds: $(GDS_FILE)
views: $(HANDOFF_FILES)
clocks: $(CLOCK_MODES:%=$(REPORT_DIR)/clocks_cts_%.txt) $(CLOCK_MODES:%=$(REPORT_DIR)/clocks_final_%.txt)
layout: final gds $(REPORT_DIR)/final.png

# Picture of the routed layout, drawn by OpenROAD from the DEF
$(REPORT_DIR)/final.png: $(LAYOUT_DIR)/6_final.def
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_FILE=$@ \
	    openroad -no_init -no_splash -exit flow/image.tcl > $(LOG_DIR)/image_final.log 2>&1
