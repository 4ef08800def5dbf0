# Release 2.2.1: release 2.2 with the coherence test mended, so that the
# normalized R0 is never clipped below the product that it is compared with.
# Its sources are a copy of the 2.2 copy with the patches of coh/ applied
# after those of lp/, and a third make builds a new layout from synthesis to
# GDS with the settings of 2.2. The sources and patch sets of the earlier
# releases are not touched.

COH_DIR = $(BUILD)/coh
COH_SRC = $(COH_DIR)/src
COH_PATCHES = $(sort $(wildcard coh/*.patch))
COH_DESIGN = $(COH_DIR)/design.json
COH_RTL_SOURCES = $(patsubst rtl/%,$(COH_SRC)/rtl/%,$(RTL_SOURCES))

# Settings of the copy for the second make, those of 2.2
# The floorplan check holds the macros to their places in the 2.0 floorplan.
COH_MACRO_DEF = $(TAPS4_DIR)/layout/2_1_floorplan.def
COH_MAKE = env -u CORE_WIDTH -u CORE_HEIGHT $(MAKE) --no-print-directory BUILD=$(COH_DIR) NOTCH_TAPS=4 DERIVATIVE=coh SPARE_CELLS=yes \
    SYNTH_CLOCK_GATING=yes FLOORPLAN_MACRO_DEF=$(COH_MACRO_DEF) \
    RTL_SOURCES="$(COH_RTL_SOURCES)" RTL_INCLUDE=$(COH_SRC)/rtl RTL_DIR=$(COH_SRC)/rtl \
    BENCH_DIR=$(COH_SRC)/tb CASES_DIR=$(COH_SRC)/tests/cases DESIGN_JSON=$(COH_DESIGN)

# Patched copy
# It starts from the 2.2 copy once that is patched, so the patches of coh/ go
# on top of those of eco/, taps4/, any/ and lp/. The cases of that copy are
# removed, so that no bench run reads cases of another model.
$(eval $(call stamp,coh_src,$(ECO_COPIED_FILES) $(TAPS4_PATCHES) $(ANY_PATCHES) $(LP_PATCHES) $(COH_PATCHES),4))
$(COH_SRC)/.patched: $(STAMP_DIR)/coh_src.sha $(LP_SRC)/.patched
	rm -rf $(COH_SRC)
	mkdir -p $(COH_SRC)
	cp -r $(addprefix $(LP_SRC)/,$(ECO_COPIED)) $(COH_SRC)/
	rm -f $(COH_SRC)/tests/cases/*.stim $(COH_SRC)/tests/cases/*.exp
	for patch in $(COH_PATCHES); do \
	    patch -d $(COH_SRC) -p1 -s --no-backup-if-mismatch < $$patch || { echo "FAIL $$patch does not apply"; exit 1; }; \
	done
	touch $@

# Bench cases, generated again by the copy's model at four taps
$(COH_SRC)/.cases: $(COH_SRC)/.patched
	@mkdir -p $(LOG_DIR)
	python3 $(COH_SRC)/model/gen_cases.py --taps 4 --out $(COH_SRC)/tests/cases > $(LOG_DIR)/coh_cases.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/coh_cases.log; exit 1; }
	touch $@

$(COH_DESIGN): $(COH_SRC)/.patched scripts/eco_design.py
	python3 scripts/eco_design.py --source $(COH_SRC)/design.json --root $(COH_SRC) --output $@

# Flow and own checks, each as its 1.0 target in the second make
COH_STEPS = synth floorplan place risk-paths-placed ci-flow layout views port-skew clocks-cts
COH_SECOND_MAKE_CHECKS = scan-sim xcheck equiv-final ihp-timing ihp-sim density start-check clock-insertion lef-pins
COH_OWN_CHECKS = $(COH_SECOND_MAKE_CHECKS:%=coh-%) coh-check-floorplan coh-check-floorplan-faults
COH_OWN_CHECKS_AFTER = coh-handoff-timing coh-handoff-timing-faults coh-risk-paths coh-risk-hold coh-risk-hold-faults
# The sign-off's folder of 2.2.1, as SIGNOFF_OUT gives it in the second make
COH_SIGNOFF_OUT = $(COH_DIR)/signoff/$(DESIGN)
COH_SIGNOFF_LOG = $(COH_DIR)/signoff/$(DESIGN)_coh.log

COH_FLOW = $(COH_STEPS:%=coh-%)
COH_TARGETS = $(COH_SECOND_MAKE_CHECKS:%=coh-%) $(COH_OWN_CHECKS_AFTER)

.PHONY: coh-rtl coh-design coh-src coh-check-floorplan coh-check-floorplan-faults $(COH_FLOW) $(COH_TARGETS)

coh-rtl: $(COH_SRC)/.patched
coh-design: $(COH_DESIGN)
coh-src: $(COH_DESIGN) $(COH_SRC)/.cases

$(COH_FLOW): coh-%: coh-rtl
	+$(COH_MAKE) $*

$(COH_TARGETS): coh-%: coh-src
	+$(COH_MAKE) $*

# The floorplan check of the flow reads the 2.0 floorplan for the macro places
coh-ci-flow: taps4-floorplan

# make signoff names the 1.0 routed DEF for every check, so these name the
# release's own
coh-check-floorplan: coh-src taps4-floorplan
	+$(COH_MAKE) check-floorplan PLACED_DEF=$(COH_DIR)/layout/6_final.def

coh-check-floorplan-faults: coh-src
	+$(COH_MAKE) check-floorplan-faults PLACED_DEF=$(COH_DIR)/layout/6_final.def

-include coh_checks.mk
