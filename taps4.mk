# Release 2.0: the four-tap derivative with nine SRAMs, a new layout from
# synthesis to GDS. Its sources are a copy of the 1.0 sources with the
# patches of eco/ and then those of taps4/ applied, and a second make builds
# it in its own folder. The 1.0 sources are not touched.

TAPS4_DIR = $(BUILD)/4tap
TAPS4_SRC = $(TAPS4_DIR)/src
TAPS4_PATCHES = $(ECO_PATCHES) $(sort $(wildcard taps4/*.patch))
TAPS4_DESIGN = $(TAPS4_DIR)/design.json
TAPS4_RTL_SOURCES = $(patsubst rtl/%,$(TAPS4_SRC)/rtl/%,$(RTL_SOURCES))

# Settings of the copy for the second make
# The copy's layout is its own, so LAYOUT_FROZEN stays unset there, and it
# gets spare cells. The first make exports the three-tap outline, which the
# second must not inherit, since it takes the outline of its own tap count.
TAPS4_MAKE = env -u CORE_WIDTH -u CORE_HEIGHT $(MAKE) --no-print-directory BUILD=$(TAPS4_DIR) NOTCH_TAPS=4 DERIVATIVE=4tap SPARE_CELLS=yes \
    RTL_SOURCES="$(TAPS4_RTL_SOURCES)" RTL_INCLUDE=$(TAPS4_SRC)/rtl RTL_DIR=$(TAPS4_SRC)/rtl \
    BENCH_DIR=$(TAPS4_SRC)/tb CASES_DIR=$(TAPS4_SRC)/tests/cases DESIGN_JSON=$(TAPS4_DESIGN)

# Patched copy
# The patches of eco/ go first, so that the derivative carries the function
# of release 1.1.
$(eval $(call stamp,taps4_src,$(ECO_COPIED_FILES) $(TAPS4_PATCHES),4))
$(TAPS4_SRC)/.patched: $(STAMP_DIR)/taps4_src.sha
	rm -rf $(TAPS4_SRC)
	mkdir -p $(TAPS4_SRC)
	cp -r $(ECO_COPIED) $(TAPS4_SRC)/
	rm -f $(TAPS4_SRC)/tests/cases/*.stim $(TAPS4_SRC)/tests/cases/*.exp
	for patch in $(TAPS4_PATCHES); do \
	    patch -d $(TAPS4_SRC) -p1 -s --no-backup-if-mismatch < $$patch || { echo "FAIL $$patch does not apply"; exit 1; }; \
	done
	touch $@

# Bench cases, generated again by the patched model at four taps. The
# three-tap cases of the copy are removed above, so that no bench run can
# read them. The layout and the early sign-off need only the RTL and the
# description, so they do not wait for the cases.
$(TAPS4_SRC)/.cases: $(TAPS4_SRC)/.patched
	@mkdir -p $(LOG_DIR)
	python3 $(TAPS4_SRC)/model/gen_cases.py --taps 4 --out $(TAPS4_SRC)/tests/cases > $(LOG_DIR)/taps4_cases.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/taps4_cases.log; exit 1; }
	touch $@

$(TAPS4_DESIGN): $(TAPS4_SRC)/.patched scripts/eco_design.py
	python3 scripts/eco_design.py --source $(TAPS4_SRC)/design.json --root $(TAPS4_SRC) --output $@

# Flow and own checks, each as its 1.0 target in the second make
TAPS4_STEPS = synth floorplan place risk-paths-placed ci-flow layout views
TAPS4_SECOND_MAKE_CHECKS = scan-sim xcheck equiv-final ihp-timing ihp-sim density start-check clock-insertion lef-pins
TAPS4_OWN_CHECKS = $(TAPS4_SECOND_MAKE_CHECKS:%=taps4-%) taps4-check-floorplan
TAPS4_OWN_CHECKS_AFTER = taps4-handoff-timing taps4-handoff-timing-faults taps4-risk-paths
# The sign-off's folder of 2.0, as SIGNOFF_OUT gives it in the second make
TAPS4_SIGNOFF_OUT = $(TAPS4_DIR)/signoff/$(DESIGN)
TAPS4_SIGNOFF_LOG = $(TAPS4_DIR)/signoff/$(DESIGN)_4tap.log

TAPS4_FLOW = $(TAPS4_STEPS:%=taps4-%)
TAPS4_TARGETS = $(TAPS4_SECOND_MAKE_CHECKS:%=taps4-%) $(TAPS4_OWN_CHECKS_AFTER)

.PHONY: taps4-rtl taps4-design taps4-src taps4-check-floorplan $(TAPS4_FLOW) $(TAPS4_TARGETS)

taps4-rtl: $(TAPS4_SRC)/.patched
taps4-design: $(TAPS4_DESIGN)
taps4-src: $(TAPS4_DESIGN) $(TAPS4_SRC)/.cases

$(TAPS4_FLOW): taps4-%: taps4-rtl
	+$(TAPS4_MAKE) $*

$(TAPS4_TARGETS): taps4-%: taps4-src
	+$(TAPS4_MAKE) $*

# make signoff names the 1.0 routed DEF for every check, so this one names
# the derivative's own
taps4-check-floorplan: taps4-src
	+$(TAPS4_MAKE) check-floorplan PLACED_DEF=$(TAPS4_DIR)/layout/6_final.def

# Spare groups of the routed derivative, as a document of the hand-off
doc/spare_groups.rst: $(TAPS4_DIR)/reports/spare_groups.txt scripts/spare_table.py
	python3 scripts/spare_table.py --report $< --kind document > $@

