# Release 1.1: the frozen sources with the patches of eco/ applied to a copy,
# its design description and its synthesis. The 1.0 sources are not touched.

ECO_DIR = $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_COPIED = rtl tb model tests design.json
ECO_COPIED_FILES = $(sort $(shell find $(filter-out design.json,$(ECO_COPIED)) -type f)) design.json
ECO_DESIGN = $(ECO_DIR)/design.json
ECO_RTL_SOURCES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_SOURCES))

# Settings of the copy for a second make in $(ECO_DIR)
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_DIR) RTL_SOURCES="$(ECO_RTL_SOURCES)" RTL_INCLUDE=$(ECO_SRC)/rtl

.PHONY: eco-src eco-synth

# Patched copy
# The bench cases are generated again by the patched model.
$(eval $(call stamp,eco_src,$(ECO_COPIED_FILES) $(ECO_PATCHES) scripts/eco_design.py,$(NOTCH_TAPS)))
$(ECO_SRC)/.patched: $(STAMP_DIR)/eco_src.sha
	@mkdir -p $(LOG_DIR)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || { echo "FAIL $$patch does not apply"; exit 1; }; \
	done
	python3 $(ECO_SRC)/model/gen_cases.py --taps $(NOTCH_TAPS) --out $(ECO_SRC)/tests/cases > $(LOG_DIR)/eco_cases.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/eco_cases.log; exit 1; }
	touch $@

$(ECO_DESIGN): $(ECO_SRC)/.patched
	python3 scripts/eco_design.py --source $(ECO_SRC)/design.json --root $(ECO_SRC) --output $@

eco-src: $(ECO_DESIGN)

# Synthesis of the copy: the reference for equivalence and the source of
# the cones that the layout change copies
$(ECO_DIR)/synth/netlist.v: $(ECO_SRC)/.patched FORCE
	$(ECO_MAKE) synth

eco-synth: $(ECO_DIR)/synth/netlist.v

-include eco_checks.mk

-include flow/eco.mk
