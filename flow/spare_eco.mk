# Release 2.1 layout: spare cells of the routed 2.0 layout rewired in metal
# alone, in the second make of the release's own folder. SPARE_START names
# the routed 2.0 database without its extension.

ifeq ($(DERIVATIVE)$(LAYOUT_FROZEN),any1)

SPARE_CHANGE = flow/alerts_any.eco
SPARE_GDS = $(LAYOUT_DIR)/$(DESIGN).gds
SPARE_START_REPORTS = $(patsubst %/layout/,%/reports,$(dir $(SPARE_START)))

# The scan chains and spare groups stand as in 2.0, and the checks read
# their reports from here
$(REPORT_DIR)/scan_chains.txt $(REPORT_DIR)/spare_groups.txt: $(REPORT_DIR)/%: $(SPARE_START_REPORTS)/%
	@mkdir -p $(@D)
	cp $< $@

# Detailed route
# Where held wires shut a new pin in or the router leaves markers, held nets
# within SPARE_MARKER_WINDOW (um) are let go, for up to SPARE_ROUTE_ROUNDS
# rounds.
SPARE_ROUTE_ROUNDS = 8
SPARE_MARKER_WINDOW = 1

SPARE_STAGES = spare_1_rewire spare_2_route spare_final
spare_1_rewire_script = flow/spare_rewire.tcl
spare_2_route_script = flow/spare_route.tcl
spare_final_script = flow/final.tcl

spare_1_rewire_input = $(SPARE_START).odb
spare_1_rewire_extra = $(SPARE_CHANGE)
spare_1_rewire_env = SPARE_CHANGE=$(SPARE_CHANGE) SPARE_TIE_CELL=$(SPARE_TIE_CELL)
# The route waits for the proof that the rewired netlist matches the RTL
spare_2_route_input = $(LAYOUT_DIR)/spare_1_rewire.odb
spare_2_route_extra = $(REPORT_DIR)/spare_equiv.txt
spare_2_route_env = SPARE_ROUTE_ROUNDS=$(SPARE_ROUTE_ROUNDS) SPARE_MARKER_WINDOW=$(SPARE_MARKER_WINDOW)
spare_2_route_settings = $(SPARE_ROUTE_ROUNDS) $(SPARE_MARKER_WINDOW)
spare_final_input = $(LAYOUT_DIR)/spare_2_route.odb

define spare_stage
$(eval $(call stamp,$(1),$($(1)_input) $($(1)_extra) $($(1)_script) $(ROUTE_COMMON),$(LAYOUT_SETTINGS) $(ROUTE_SETTINGS) $($(1)_settings)))
$(LAYOUT_DIR)/$(1).odb: $(STAMP_DIR)/$(1).sha
	@mkdir -p $(LAYOUT_DIR) $(REPORT_DIR) $(LOG_DIR)
	STAGE=$(1) STAGE_INPUT=$($(1)_input) $($(1)_env) $(LAYOUT_RUN) $($(1)_script) 2>&1 | tee $(LOG_DIR)/$(1).log; \
	    test $$$${PIPESTATUS[0]} -eq 0
endef
$(foreach stage,$(SPARE_STAGES),$(eval $(call spare_stage,$(stage))))

$(LAYOUT_DIR)/spare_1_rewire.v $(LAYOUT_DIR)/spare_1_rewire.def $(REPORT_DIR)/spare_nets.txt \
    $(REPORT_DIR)/spares_used.txt: $(LAYOUT_DIR)/spare_1_rewire.odb ;
$(LAYOUT_DIR)/spare_final.def $(LAYOUT_DIR)/spare_final.v $(LAYOUT_DIR)/spare_final.pg.v: $(LAYOUT_DIR)/spare_final.odb ;
$(LAYOUT_DIR)/spare_final.%.spef: $(LAYOUT_DIR)/spare_final.odb ;

# Equivalence of the rewired netlist with the patched RTL, before routing
$(REPORT_DIR)/spare_equiv.txt: $(LAYOUT_DIR)/spare_1_rewire.v
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$< 2>&1 | tee $@.new; test $${PIPESTATUS[0]} -eq 0
	mv $@.new $@

# Equivalence fault: the first NOR2 of the change takes the ALERTS read
# select on A in place of alert bit 0, so ANY reads 1 on every ALERTS read.
# The step must reject this copy with a counterexample, and running out of
# its budget does not count. A wrong alert bit would not do, because the
# step finds no run that sets an alert bit and ends without an answer.
SPARE_FAULT_DIR = $(BUILD)/faults/spare_equiv
SPARE_FAULT_NETLIST = $(SPARE_FAULT_DIR)/spare_1_rewire.v
SPARE_FAULT_GATE = or_01
SPARE_FAULT_PIN = A
SPARE_FAULT_NET = net2644

.PHONY: equiv-fault
equiv-fault: $(LAYOUT_DIR)/spare_1_rewire.v $(REPORT_DIR)/spares_used.txt
	@mkdir -p $(REPORT_DIR)
	{ python3 scripts/spare_netlist_fault.py --netlist $(LAYOUT_DIR)/spare_1_rewire.v --used $(REPORT_DIR)/spares_used.txt \
	      --gate $(SPARE_FAULT_GATE) --pin $(SPARE_FAULT_PIN) --net '$(SPARE_FAULT_NET)' --output $(SPARE_FAULT_NETLIST) && \
	  $(expect_fail) --name "$(SPARE_FAULT_GATE) $(SPARE_FAULT_PIN) on $(SPARE_FAULT_NET)" --log $(SPARE_FAULT_DIR)/equiv.txt \
	      --expect '$(EQUIV_COUNTEREXAMPLE)' --show '$(EQUIV_VERDICT_LINES)' -- \
	      $(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(SPARE_FAULT_NETLIST) EQUIV_DIR=$(SPARE_FAULT_DIR)/equiv; \
	} 2>&1 | tee $(REPORT_DIR)/spare_equiv_fault.txt; test $${PIPESTATUS[0]} -eq 0

# GDS from the final DEF
$(eval $(call stamp,spare_gds,$(LAYOUT_DIR)/spare_final.def flow/gds_merge.py $(SRAM_LEFS),$(KLAYOUT_TECH) $(TECH_LEF) $(CELL_LEF) $(CELL_GDS) $(SRAM_GDS)))
$(SPARE_GDS): $(STAMP_DIR)/spare_gds.sha
	$(PYTHON_EXE) flow/gds_merge.py --def $(LAYOUT_DIR)/spare_final.def --top $(DESIGN) --tech $(KLAYOUT_TECH) \
	    --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) --gds $(CELL_GDS) $(SRAM_GDS) --out $@ \
	    2>&1 | tee $(LOG_DIR)/spare_gds.log; test $${PIPESTATUS[0]} -eq 0

# Figures of the change against 2.0, and the nets whose wires moved
$(REPORT_DIR)/spare_figures.txt: $(SPARE_START).def $(LAYOUT_DIR)/spare_final.def scripts/eco_figures.py
	python3 scripts/eco_figures.py --start $(SPARE_START).def --final $(LAYOUT_DIR)/spare_final.def --output $@
$(REPORT_DIR)/spare_moved_nets.txt: $(SPARE_START).def $(LAYOUT_DIR)/spare_final.def scripts/eco_moved_nets.py
	python3 scripts/eco_moved_nets.py --changed --start $(SPARE_START).def --route $(LAYOUT_DIR)/spare_final.def --output $@

# Timing through the nets of the change at ss, tt and ff
SPARE_REPORT_NET = any_value_n
$(REPORT_DIR)/spare_timing.txt: $(LAYOUT_DIR)/spare_final.odb flow/spare_timing.tcl
	STAGE_INPUT=$< SPARE_SPEF_BASE=$(LAYOUT_DIR)/spare_final SPARE_NETS=$(REPORT_DIR)/spare_nets.txt \
	    SPARE_REPORT_NET=$(SPARE_REPORT_NET) TYPICAL_LIB=$(TYPICAL_LIB) SPARE_TIMING_OUT=$@ \
	    $(LAYOUT_RUN) flow/spare_timing.tcl > $(LOG_DIR)/spare_timing.log 2>&1 || { tail -20 $(LOG_DIR)/spare_timing.log; exit 1; }

# Pictures with the change marked
$(REPORT_DIR)/spare_change.png: $(LAYOUT_DIR)/spare_final.def $(REPORT_DIR)/spare_nets.txt flow/spare_image.tcl
	IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_CLOSE=$(REPORT_DIR)/spare_change_close.png IMAGE_NETS=$(REPORT_DIR)/spare_nets.txt \
	    IMAGE_SPARES=$(REPORT_DIR)/spares_used.txt $(IMAGE_RUN) flow/spare_image.tcl \
	    > $(LOG_DIR)/spare_image.log 2>&1 || { tail -20 $(LOG_DIR)/spare_image.log; exit 1; }

.PHONY: spare-layout
spare-layout: $(LAYOUT_DIR)/spare_final.odb $(SPARE_GDS) $(REPORT_DIR)/scan_chains.txt $(REPORT_DIR)/spare_groups.txt $(REPORT_DIR)/spare_figures.txt $(REPORT_DIR)/spare_moved_nets.txt \
    $(REPORT_DIR)/spare_timing.txt $(REPORT_DIR)/spare_change.png

endif
