# CI: tests, sign-off checks, the flow to stitched scan chains, equivalence

include tools/equiv.mk

CI_DIR = $(BUILD)/ci
CI_CORES ?= 4
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/crocoite_pws.toml

# The Makefile exports FLOW_MODE_PINS_FREE for the layout stages. Sign-off
# must read the SDC with the mode pins held, so it runs without it.
SIGNOFF_RUN = env -u FLOW_MODE_PINS_FREE $(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(CI_CORES)

# Release 1.1: the checks of the patched copy that need no layout. The
# configuration names the copy's folder, which follows BUILD here.
SIGNOFF_ECO_CONFIG = signoff/crocoite_pws_eco.toml
SIGNOFF_ECO_RUN = env -u FLOW_MODE_PINS_FREE $(SIGNOFF) run $(SIGNOFF_ECO_CONFIG) -D eco=$(ECO_DIR) -j $(CI_CORES)

# Release 2.0: the four-tap derivative's sources and its flow through the
# stitched scan chains, in the second make in its own folder
SIGNOFF_4TAP_CONFIG = signoff/crocoite_pws_4tap.toml
SIGNOFF_4TAP_RUN = env -u FLOW_MODE_PINS_FREE $(SIGNOFF) run $(SIGNOFF_4TAP_CONFIG) -D deriv=$(TAPS4_DIR) -j $(CI_CORES)

# Release 2.1: the description and bench of its patched copy. Its layout is
# a change of the routed 2.0 layout, which CI does not build.
SIGNOFF_ANY_CONFIG = signoff/crocoite_pws_4tap_eco.toml
SIGNOFF_ANY_RUN = env -u FLOW_MODE_PINS_FREE $(SIGNOFF) run $(SIGNOFF_ANY_CONFIG) -D any=$(ANY_DIR) -j $(CI_CORES)

# Release 2.2.1, which supersedes 2.2 and is built on its patches: the
# sign-off's checks of its patched copy, and its flow through the stitched
# scan chains with the equivalence proof, in the second make in its own folder
SIGNOFF_COH_CONFIG = signoff/crocoite_pws_4tap_coh.toml
SIGNOFF_COH_RUN = env -u FLOW_MODE_PINS_FREE $(SIGNOFF) run $(SIGNOFF_COH_CONFIG) -D coh=$(COH_DIR) -j $(CI_CORES)

EARLY_DEF = $(LAYOUT_DIR)/3_2_scan_stitch.def
EARLY_4TAP_DEF = $(TAPS4_DIR)/layout/3_2_scan_stitch.def
EARLY_COH_DEF = $(COH_DIR)/layout/3_2_scan_stitch.def

# The steps run in three lanes side by side, the steps of a lane in turn,
# after the patched copies of the sources that several lanes read. A flow and
# the checks of its layout share a folder and stay in one lane, and the 2.2.1
# flow follows that of 2.0, whose floorplan it reads. The two sign-off runs
# with mutants of 1.0 and 1.1 share a lane, and that of 2.2.1 follows the 1.0
# flow. In turn the 17 steps took 1,550 s, and each lane took 490 to 530 s
# with a whole sign-off running beside them.
CI_BEFORE = ci-sources
CI_LANE_1 = ci-flow equiv ci-early check-floorplan ci-signoff-coh
CI_LANE_2 = ci-signoff ci-signoff-eco
CI_LANE_3 = ci-flow-4tap ci-early-4tap ci-flow-coh ci-equiv-coh ci-early-coh ci-kit-cells ci-python ci-signoff-4tap \
    ci-signoff-any
CI_STEPS = $(CI_BEFORE) $(CI_LANE_1) $(CI_LANE_2) $(CI_LANE_3)

.PHONY: ci ci-sources ci-python ci-kit-cells ci-signoff ci-signoff-eco ci-early ci-signoff-4tap ci-flow-4tap \
    ci-early-4tap ci-signoff-any ci-signoff-coh ci-flow-coh ci-equiv-coh ci-early-coh

# Every step runs, even after a failure, and the run fails if any step did.
# build/ci/steps.tsv keeps each step's result, wall time and lane, and
# build/ci/logs each step's output, which is printed once all have ended.
ci:
	@bash scripts/ci_lanes.sh $(CI_DIR) "$(MAKE)" --before "$(CI_BEFORE)" \
	    "$(CI_LANE_1)" "$(CI_LANE_2)" "$(CI_LANE_3)"

# The patched copies of releases 1.1, 2.0, 2.1 and 2.2.1
ci-sources: eco-src taps4-src any-src coh-src

# The model of release 1.1 is tested in the patched copy, in a run of its own
# because its test files have the 1.0 names.
ci-python: eco-src
	$(PYTHON) -m pytest -q -p no:cacheprovider model tests
	$(PYTHON) -m pytest -q -p no:cacheprovider $(ECO_SRC)/model

ci-kit-cells:
	$(PYTHON) scripts/check_kit_cells.py $(RTL_DIR)

ci-signoff:
	$(SIGNOFF_RUN) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci

ci-signoff-eco: eco-src
	$(SIGNOFF_ECO_RUN) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_eco

ci-early:
	$(SIGNOFF_RUN) --early $(EARLY_DEF) --out $(BUILD)/signoff/early

ci-signoff-4tap: taps4-src
	$(SIGNOFF_4TAP_RUN) --only lock,design,bench --out $(BUILD)/signoff/ci_4tap

# The model of release 2.1 is tested in its copy, then the sign-off's checks
# of the copy's description and bench
ci-signoff-any: any-src
	$(PYTHON) -m pytest -q -p no:cacheprovider $(ANY_SRC)/model
	$(SIGNOFF_ANY_RUN) --only lock,design,bench --out $(BUILD)/signoff/ci_any

# Synthesis through the stitched scan chains, the flow checks and the
# floorplan check, as ci-flow does for 1.0
ci-flow-4tap: taps4-ci-flow

ci-early-4tap: taps4-design ci-flow-4tap
	$(SIGNOFF_4TAP_RUN) --early $(EARLY_4TAP_DEF) --out $(BUILD)/signoff/early_4tap

# The model of 2.2.1 carries R0 unclipped, so its tests run in its copy
# before the sign-off's checks of the copy
ci-signoff-coh: coh-src
	$(PYTHON) -m pytest -q -p no:cacheprovider $(COH_SRC)/model
	$(SIGNOFF_COH_RUN) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_coh

# Synthesis with its clock gates through the stitched scan chains, the flow
# checks and the floorplan check, which holds every gate's test enable to
# scan_en
ci-flow-coh: coh-ci-flow

# The synthesis of the stages for the proof must add the same gates as the
# flow's, so the proof runs in the second make with the release's settings.
ci-equiv-coh: coh-design
	+$(COH_MAKE) equiv

ci-early-coh: coh-design ci-flow-coh
	$(SIGNOFF_COH_RUN) --early $(EARLY_COH_DEF) --out $(BUILD)/signoff/early_coh

# Netlist of the stitched layout, for the equivalence check
$(LAYOUT_DIR)/3_2_scan_stitch.v: $(LAYOUT_DIR)/3_2_scan_stitch.odb
	@mkdir -p $(CI_DIR) $(LOG_DIR)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(CI_DIR)/write_netlist.tcl
	$(LAYOUT_RUN) $(CI_DIR)/write_netlist.tcl > $(LOG_DIR)/3_2_scan_stitch_netlist.log 2>&1 || \
	    { tail -20 $(LOG_DIR)/3_2_scan_stitch_netlist.log; exit 1; }
