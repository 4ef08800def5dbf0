# Reports on the final layout: risk paths, clock insertion delay, pins

.PHONY: risk-paths risk-paths-faults risk-hold risk-hold-faults risk-paths-placed clock-insertion lef-pins lef-pins-faults

# SRAM and reflectivity bus paths at ss, with the sign-off's worst setup
# slack as the reference that this session must reproduce. They read the
# hand-off parasitics and run in OpenROAD, whose timer is the sign-off's.
RISK_SPEF ?= $(HANDOFF_DIR)/$(DESIGN)_ss.spef
RISK_SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/report.json
RISK_SIGNOFF_CSV = $(REPORT_DIR)/signoff_figures.csv
RISK_TOLERANCE ?= 0.005
risk_env = RISK_LAYOUT=$(LAYOUT_DIR)/$(FINAL_STAGE).def RISK_SPEF=$(RISK_SPEF) RISK_SDC=$(FLOW_SDC) \
    RISK_SIGNOFF_CSV=$(RISK_SIGNOFF_CSV) RISK_TOLERANCE=$(RISK_TOLERANCE)

# The sign-off's figures as name,figure,value rows
$(RISK_SIGNOFF_CSV): $(RISK_SIGNOFF_REPORT)
	@mkdir -p $(@D)
	python3 -c 'import json, sys; figures = json.load(open(sys.argv[1]))["figures"]; \
	    print("\n".join(f"$(DESIGN),{name},{value}" for name, value in figures.items()))' $< > $@

risk-paths: $(LAYOUT_DIR)/$(FINAL_STAGE).def $(RISK_SPEF) $(SRAM_LIBS) $(RISK_SIGNOFF_CSV)
	@mkdir -p $(REPORT_DIR) $(LOG_DIR)
	$(risk_env) RISK_REPORT=$(REPORT_DIR)/risk_paths.txt $(HANDOFF_OPENROAD) scripts/risk_paths.tcl \
	    2>&1 | tee $(LOG_DIR)/risk_paths.log; test $${PIPESTATUS[0]} -eq 0

# The risk report must fail where a group finds no path (the stages named
# the wrong way round) and where the sign-off's figure is missing.
RISK_FAULT_DIR = $(BUILD)/risk_faults
risk-paths-faults: $(LAYOUT_DIR)/$(FINAL_STAGE).def $(RISK_SPEF) $(SRAM_LIBS) $(RISK_SIGNOFF_CSV)
	@mkdir -p $(RISK_FAULT_DIR)
	grep -v ',setup_slack_ns,' $(RISK_SIGNOFF_CSV) > $(RISK_FAULT_DIR)/signoff.csv
	python3 scripts/expect_fail.py --name "risk paths, stages swapped" --log $(RISK_FAULT_DIR)/swapped.log \
	    --expect 'bus_in: no path found' -- env $(risk_env) RISK_REPORT=$(RISK_FAULT_DIR)/swapped.txt \
	    BUS_STAGE_A_CELLS='$(BUS_STAGE_B_CELLS)' BUS_STAGE_B_CELLS='$(BUS_STAGE_A_CELLS)' \
	    $(HANDOFF_OPENROAD) scripts/risk_paths.tcl
	python3 scripts/expect_fail.py --name "risk paths, no sign-off figure" --log $(RISK_FAULT_DIR)/reference.log \
	    --expect 'no setup_slack_ns' -- env $(risk_env) RISK_SIGNOFF_CSV=$(RISK_FAULT_DIR)/signoff.csv \
	    RISK_REPORT=$(RISK_FAULT_DIR)/reference.txt $(HANDOFF_OPENROAD) scripts/risk_paths.tcl

# SRAM hold paths at ff (macro inputs, and read data to its registers) with
# the clock gates on each macro clock pin's path, against the sign-off's
# worst hold slack, one corner in the session. Releases 2.2 and 2.2.1 clock
# each of their 18 SRAM ports through a gate of its own; the other releases
# gate none.
RISK_HOLD_SPEF ?= $(HANDOFF_DIR)/$(DESIGN)_ff.spef
ifneq ($(filter lp coh,$(DERIVATIVE)),)
RISK_GATED_MACRO_CLOCKS ?= 18
else
RISK_GATED_MACRO_CLOCKS ?= 0
endif
risk_hold_env = RISK_LAYOUT=$(LAYOUT_DIR)/$(FINAL_STAGE).def RISK_SPEF=$(RISK_HOLD_SPEF) RISK_SDC=$(FLOW_SDC) \
    RISK_LIB=$(FAST_LIB) RISK_CORNER=ff_n40C_1v95 RISK_SIGNOFF_CSV=$(RISK_SIGNOFF_CSV) \
    RISK_TOLERANCE=$(RISK_TOLERANCE) RISK_GATED_MACRO_CLOCKS=$(RISK_GATED_MACRO_CLOCKS)

risk-hold: $(LAYOUT_DIR)/$(FINAL_STAGE).def $(RISK_HOLD_SPEF) $(SRAM_LIBS) $(RISK_SIGNOFF_CSV)
	@mkdir -p $(REPORT_DIR) $(LOG_DIR)
	$(risk_hold_env) RISK_REPORT=$(REPORT_DIR)/risk_hold.txt $(HANDOFF_OPENROAD) scripts/risk_hold.tcl \
	    2>&1 | tee $(LOG_DIR)/risk_hold.log; test $${PIPESTATUS[0]} -eq 0

# The hold report must fail where more gated macro clock pins are wanted
# than the layout has, and where the sign-off's figure is missing.
risk-hold-faults: $(LAYOUT_DIR)/$(FINAL_STAGE).def $(RISK_HOLD_SPEF) $(SRAM_LIBS) $(RISK_SIGNOFF_CSV)
	@mkdir -p $(RISK_FAULT_DIR)
	grep -v ',hold_slack_ns,' $(RISK_SIGNOFF_CSV) > $(RISK_FAULT_DIR)/signoff_hold.csv
	python3 scripts/expect_fail.py --name "risk hold, one gated macro clock pin too many wanted" \
	    --log $(RISK_FAULT_DIR)/hold_gates.log --expect 'macro clock pins behind a gate, fewer than' \
	    -- env $(risk_hold_env) RISK_GATED_MACRO_CLOCKS=$$(( $(RISK_GATED_MACRO_CLOCKS) + 1 )) \
	    RISK_REPORT=$(RISK_FAULT_DIR)/hold_gates.txt $(HANDOFF_OPENROAD) scripts/risk_hold.tcl
	python3 scripts/expect_fail.py --name "risk hold, no sign-off figure" --log $(RISK_FAULT_DIR)/hold_reference.log \
	    --expect 'no hold_slack_ns' -- env $(risk_hold_env) RISK_SIGNOFF_CSV=$(RISK_FAULT_DIR)/signoff_hold.csv \
	    RISK_REPORT=$(RISK_FAULT_DIR)/hold_reference.txt $(HANDOFF_OPENROAD) scripts/risk_hold.tcl

# The same groups on the placed layout, with the pulse-pair memories apart,
# to compare floorplans before the clock tree
$(eval $(call stamp,risk_placed,$(LAYOUT_DIR)/3_4_detail_place.odb flow/report_risk_placed.tcl flow/setup.tcl $(FLOW_SDC),$(LAYOUT_SETTINGS)))
$(REPORT_DIR)/risk_placed.txt: $(STAMP_DIR)/risk_placed.sha
	@mkdir -p $(REPORT_DIR) $(LOG_DIR)
	STAGE=risk_placed STAGE_INPUT=$(LAYOUT_DIR)/3_4_detail_place.odb $(LAYOUT_RUN) flow/report_risk_placed.tcl \
	    2>&1 | tee $(LOG_DIR)/risk_placed.log; test $${PIPESTATUS[0]} -eq 0

risk-paths-placed: $(REPORT_DIR)/risk_placed.txt

# Clock insertion delay at each corner, each in a session of its own
INSERTION_CORNERS = ss tt ff
ss_INSERTION_LIB = $(SLOW_LIB)
tt_INSERTION_LIB = $(TYPICAL_LIB)
ff_INSERTION_LIB = $(FAST_LIB)
ss_INSERTION_SPEF = $(HANDOFF_DIR)/$(DESIGN)_ss.spef
tt_INSERTION_SPEF = $(HANDOFF_DIR)/$(DESIGN)_tt.spef
ff_INSERTION_SPEF = $(HANDOFF_DIR)/$(DESIGN)_ff.spef

$(REPORT_DIR)/clock_insertion_%.txt: $(LAYOUT_DIR)/$(FINAL_STAGE).def $(HANDOFF_DIR)/$(DESIGN)_%.spef scripts/clock_insertion.tcl $(FLOW_SDC) $(SRAM_LIBS)
	@mkdir -p $(REPORT_DIR) $(LOG_DIR)
	CLOCK_CORNER=$* CLOCK_LIB=$($*_INSERTION_LIB) CLOCK_SPEF=$($*_INSERTION_SPEF) CLOCK_LAYOUT=$(LAYOUT_DIR)/$(FINAL_STAGE).def \
	    CLOCK_SDC=$(FLOW_SDC) CLOCK_INSERTION_REPORT=$@ $(HANDOFF_OPENROAD) scripts/clock_insertion.tcl \
	    > $(LOG_DIR)/clock_insertion_$*.log 2>&1 || { tail -20 $(LOG_DIR)/clock_insertion_$*.log; exit 1; }

$(REPORT_DIR)/clock_insertion.txt: $(INSERTION_CORNERS:%=$(REPORT_DIR)/clock_insertion_%.txt)
	{ echo "# ns at the register clock pins, midway between early and late; spread is max - min"; \
	  echo "# clock corner sinks min mean max spread"; \
	  cat $^; } > $@
	cat $@

clock-insertion: $(REPORT_DIR)/clock_insertion.txt

# Pins of the abstract by edge, and the supply straps
HANDOFF_LEF = $(HANDOFF_DIR)/$(DESIGN).lef
$(REPORT_DIR)/lef_pins.rst: $(HANDOFF_LEF) scripts/lef_pins.py
	@mkdir -p $(REPORT_DIR)
	python3 scripts/lef_pins.py --lef $< > $@ || { cat $@; rm -f $@; exit 1; }
	cat $@

lef-pins: $(REPORT_DIR)/lef_pins.rst

# A pin moved off the die edge must fail the pin report
LEF_FAULT_DIR = $(BUILD)/lef_faults
lef-pins-faults: $(HANDOFF_LEF)
	@mkdir -p $(LEF_FAULT_DIR)
	sed '/^  PIN alert_data\[0\]$$/,/^  END/s/RECT  2769.96 \(\S*\) 2771.96 /RECT  2700.00 \1 2702.00 /' $< > $(LEF_FAULT_DIR)/inside.lef
	python3 scripts/expect_fail.py --name "pin off the edge" --log $(LEF_FAULT_DIR)/inside.log \
	    --expect '^FAIL alert_data\[0\] has a shape off the die edge' -- \
	    python3 scripts/lef_pins.py --lef $(LEF_FAULT_DIR)/inside.lef
