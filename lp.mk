# Release 2.2: the four-tap block of release 2.1 with its power recovered by
# clock gating, a new layout from synthesis to GDS on the 2.0 floorplan. Its
# sources are a copy of the 2.1 copy with the patches of lp/ applied after
# those of any/, and a second make builds it in its own folder. The 1.0
# sources and the patch sets of 1.1, 2.0 and 2.1 are not touched.

LP_DIR = $(BUILD)/lp
LP_SRC = $(LP_DIR)/src
LP_PATCHES = $(sort $(wildcard lp/*.patch))
LP_DESIGN = $(LP_DIR)/design.json
LP_RTL_SOURCES = $(patsubst rtl/%,$(LP_SRC)/rtl/%,$(RTL_SOURCES))

# Settings of the copy for the second make
# Synthesis adds clock gates here alone, and the layout gets spare cells as
# 2.0 did. The three-tap outline of the first make is not passed on, as for
# 2.0. The floorplan check holds the macros to their places in the 2.0
# floorplan, which 2.1 kept.
LP_MACRO_DEF = $(TAPS4_DIR)/layout/2_1_floorplan.def
LP_MAKE = env -u CORE_WIDTH -u CORE_HEIGHT $(MAKE) --no-print-directory BUILD=$(LP_DIR) NOTCH_TAPS=4 DERIVATIVE=lp SPARE_CELLS=yes \
    SYNTH_CLOCK_GATING=yes FLOORPLAN_MACRO_DEF=$(LP_MACRO_DEF) \
    RTL_SOURCES="$(LP_RTL_SOURCES)" RTL_INCLUDE=$(LP_SRC)/rtl RTL_DIR=$(LP_SRC)/rtl \
    BENCH_DIR=$(LP_SRC)/tb CASES_DIR=$(LP_SRC)/tests/cases DESIGN_JSON=$(LP_DESIGN)

# Patched copy
# It starts from the 2.1 copy once that is patched, so the patches of lp/ go
# on top of those of eco/, taps4/ and any/. The cases of that copy are
# removed, so that no bench run reads cases of another model.
$(eval $(call stamp,lp_src,$(ECO_COPIED_FILES) $(TAPS4_PATCHES) $(ANY_PATCHES) $(LP_PATCHES),4))
$(LP_SRC)/.patched: $(STAMP_DIR)/lp_src.sha $(ANY_SRC)/.patched
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r $(addprefix $(ANY_SRC)/,$(ECO_COPIED)) $(LP_SRC)/
	rm -f $(LP_SRC)/tests/cases/*.stim $(LP_SRC)/tests/cases/*.exp
	for patch in $(LP_PATCHES); do \
	    patch -d $(LP_SRC) -p1 -s --no-backup-if-mismatch < $$patch || { echo "FAIL $$patch does not apply"; exit 1; }; \
	done
	touch $@

# Bench cases, generated again by the copy's model at four taps
$(LP_SRC)/.cases: $(LP_SRC)/.patched
	@mkdir -p $(LOG_DIR)
	python3 $(LP_SRC)/model/gen_cases.py --taps 4 --out $(LP_SRC)/tests/cases > $(LOG_DIR)/lp_cases.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/lp_cases.log; exit 1; }
	touch $@

$(LP_DESIGN): $(LP_SRC)/.patched scripts/eco_design.py
	python3 scripts/eco_design.py --source $(LP_SRC)/design.json --root $(LP_SRC) --output $@

# Flow and own checks, each as its 1.0 target in the second make
LP_STEPS = synth floorplan place risk-paths-placed ci-flow layout views port-skew clocks-cts
LP_SECOND_MAKE_CHECKS = scan-sim xcheck equiv-final ihp-timing ihp-sim density start-check clock-insertion lef-pins
LP_OWN_CHECKS = $(LP_SECOND_MAKE_CHECKS:%=lp-%) lp-check-floorplan lp-check-floorplan-faults
LP_OWN_CHECKS_AFTER = lp-handoff-timing lp-handoff-timing-faults lp-risk-paths lp-risk-hold lp-risk-hold-faults
# The sign-off's folder of 2.2, as SIGNOFF_OUT gives it in the second make
LP_SIGNOFF_OUT = $(LP_DIR)/signoff/$(DESIGN)
LP_SIGNOFF_LOG = $(LP_DIR)/signoff/$(DESIGN)_lp.log

LP_FLOW = $(LP_STEPS:%=lp-%)
LP_TARGETS = $(LP_SECOND_MAKE_CHECKS:%=lp-%) $(LP_OWN_CHECKS_AFTER)

.PHONY: lp-rtl lp-design lp-src lp-check-floorplan lp-check-floorplan-faults $(LP_FLOW) $(LP_TARGETS)

lp-rtl: $(LP_SRC)/.patched
lp-design: $(LP_DESIGN)
lp-src: $(LP_DESIGN) $(LP_SRC)/.cases

$(LP_FLOW): lp-%: lp-rtl
	+$(LP_MAKE) $*

$(LP_TARGETS): lp-%: lp-src
	+$(LP_MAKE) $*

# The floorplan check of the flow reads the 2.0 floorplan for the macro places
lp-ci-flow: taps4-floorplan

# make signoff names the 1.0 routed DEF for every check, so these name the
# release's own
lp-check-floorplan: lp-src taps4-floorplan
	+$(LP_MAKE) check-floorplan PLACED_DEF=$(LP_DIR)/layout/6_final.def

lp-check-floorplan-faults: lp-src
	+$(LP_MAKE) check-floorplan-faults PLACED_DEF=$(LP_DIR)/layout/6_final.def

# Port skew after the clock tree and on the routed layout, read by the
# flow's timer before the sign-off reads it
$(REPORT_DIR)/port_skew_cts.txt: $(LAYOUT_DIR)/4_2_cts_repair.odb flow/report_port_skew.tcl constraints/func.sdc
	STAGE=port_skew STAGE_INPUT=$< CLOCK_REPORT=$(@F) $(LAYOUT_RUN) flow/report_port_skew.tcl \
	    > $(LOG_DIR)/port_skew_cts.log 2>&1 || { tail -20 $(LOG_DIR)/port_skew_cts.log; exit 1; }

$(REPORT_DIR)/port_skew_final.txt: $(LAYOUT_DIR)/$(FINAL_STAGE).odb flow/report_port_skew.tcl constraints/func.sdc
	STAGE=port_skew STAGE_INPUT=$< CLOCK_REPORT=$(@F) SPEF_BASE=$(LAYOUT_DIR)/$(FINAL_STAGE) \
	    $(LAYOUT_RUN) flow/report_port_skew.tcl > $(LOG_DIR)/port_skew_final.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/port_skew_final.log; exit 1; }

.PHONY: port-skew clocks-cts
port-skew: $(REPORT_DIR)/port_skew_cts.txt $(REPORT_DIR)/port_skew_final.txt
clocks-cts: $(CLOCK_MODES:%=$(REPORT_DIR)/clocks_cts_%.txt)
