# Release 2.1: ALERTS bit 16 (ANY) as a metal-only change of the routed 2.0
# layout. Its sources are a copy of the derivative's patched sources with the
# patches of any/ applied after them, and a second make builds the copy's
# synthesis and runs the checks on its sources in its own folder. The 1.0
# sources and the patch sets of 1.1 and 2.0 are not touched.

ANY_DIR = $(BUILD)/any
ANY_SRC = $(ANY_DIR)/src
ANY_PATCHES = $(sort $(wildcard any/*.patch))
ANY_DESIGN = $(ANY_DIR)/design.json
ANY_RTL_SOURCES = $(patsubst rtl/%,$(ANY_SRC)/rtl/%,$(RTL_SOURCES))

# Settings of the copy for the second make
# Release 2.1 builds no layout of its own, so the copy gets no spare cells.
# The three-tap outline of the first make is not passed on, as for 2.0.
ANY_MAKE = env -u CORE_WIDTH -u CORE_HEIGHT $(MAKE) --no-print-directory BUILD=$(ANY_DIR) NOTCH_TAPS=4 DERIVATIVE=any \
    RTL_SOURCES="$(ANY_RTL_SOURCES)" RTL_INCLUDE=$(ANY_SRC)/rtl RTL_DIR=$(ANY_SRC)/rtl \
    BENCH_DIR=$(ANY_SRC)/tb CASES_DIR=$(ANY_SRC)/tests/cases DESIGN_JSON=$(ANY_DESIGN)

# Patched copy
# It starts from the derivative's copy once that is patched, so the patches
# of any/ go on top of those of eco/ and taps4/. The four-tap cases of that
# copy are removed, so that no bench run reads cases of the unpatched model.
$(eval $(call stamp,any_src,$(ECO_COPIED_FILES) $(TAPS4_PATCHES) $(ANY_PATCHES),4))
$(ANY_SRC)/.patched: $(STAMP_DIR)/any_src.sha $(TAPS4_SRC)/.patched
	rm -rf $(ANY_SRC)
	mkdir -p $(ANY_SRC)
	cp -r $(addprefix $(TAPS4_SRC)/,$(ECO_COPIED)) $(ANY_SRC)/
	rm -f $(ANY_SRC)/tests/cases/*.stim $(ANY_SRC)/tests/cases/*.exp
	for patch in $(ANY_PATCHES); do \
	    patch -d $(ANY_SRC) -p1 -s --no-backup-if-mismatch < $$patch || { echo "FAIL $$patch does not apply"; exit 1; }; \
	done
	touch $@

# Bench cases, generated again by the patched model at four taps
$(ANY_SRC)/.cases: $(ANY_SRC)/.patched
	@mkdir -p $(LOG_DIR)
	python3 $(ANY_SRC)/model/gen_cases.py --taps 4 --out $(ANY_SRC)/tests/cases > $(LOG_DIR)/any_cases.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/any_cases.log; exit 1; }
	touch $@

$(ANY_DESIGN): $(ANY_SRC)/.patched scripts/eco_design.py
	python3 scripts/eco_design.py --source $(ANY_SRC)/design.json --root $(ANY_SRC) --output $@

.PHONY: any-rtl any-src any-synth

any-rtl: $(ANY_SRC)/.patched
any-src: $(ANY_DESIGN) $(ANY_SRC)/.cases

# Synthesis of the copy: the reference netlist for equivalence and the
# source of the gate change
$(ANY_DIR)/synth/netlist.v: $(ANY_SRC)/.patched FORCE
	+$(ANY_MAKE) synth

any-synth: $(ANY_DIR)/synth/netlist.v

# Own checks on the sources, each as its 1.0 target in the second make. The
# IHP reference is that of the patched RTL: the whole bench at gate level and
# setup at 80 MHz at the slow corner.
ANY_SOURCE_CHECKS = any-ihp-timing any-ihp-sim any-start-check

.PHONY: $(ANY_SOURCE_CHECKS)

$(ANY_SOURCE_CHECKS): any-%: any-src
	+$(ANY_MAKE) $*

# Bench faults: copies whose ANY is wrong, which the bench must fail in its
# check of every ALERTS read
ANY_FAULT_DIR = $(ANY_DIR)/faults

# $(call any_bench,SOURCE,LABEL,WORK): the bench of the patched copy on the
# RTL of another copy
ANY_SRAM_MODELS = $(SRAM_MACROS:%=$(ANY_SRC)/tb/models/%.v)
any_bench = python3 scripts/bench_cases.py --sim '$(call SIM_RUN,tb_crocoite)' --define $(KIT_DEFINES) \
    --source $(KIT_MODELS) $(ANY_SRAM_MODELS) $(patsubst $(ANY_SRC)/%,$(1)/%,$(ANY_RTL_SOURCES)) $(ANY_SRC)/tb/tb_crocoite.sv \
    --design $(ANY_DESIGN) --cases $(ANY_SRC)/tests/cases --label "$(2)" --work $(3)

# $(call any_fault,VARIANT,NAME,REPORT)
define any_fault
@mkdir -p $(ANY_DIR)/reports
python3 scripts/any_fault.py --source $(ANY_SRC) --variant $(1) --output $(ANY_FAULT_DIR)/$(1)/src
$(expect_fail) --name "$(2)" --log $(ANY_FAULT_DIR)/$(1).txt \
    --expect '^FAIL ' --expect 'ANY is [01] with alert bits' -- \
    $(call any_bench,$(ANY_FAULT_DIR)/$(1)/src,RTL with $(2),$(ANY_FAULT_DIR)/$(1)/run) \
    2>&1 | tee $(ANY_DIR)/reports/$(3); test $${PIPESTATUS[0]} -eq 0
endef

.PHONY: any-bench-fault any-late-fault

any-bench-fault: any-src
	$(call any_fault,raised,ANY taken from the RAISED bits,bench_fault.txt)

any-late-fault: any-src
	$(call any_fault,read-late,ANY one read late,late_fault.txt)
