# Power of release 2.1 before its recovery: the sign-off's power by unit and
# class, the workload's activity, the idle power and the estimates of the
# planned measures. The 2.1 layout and its sign-off power run are read from
# POWER_ANY_DIR; everything made here goes to POWER_DIR.

POWER_DIR = $(BUILD)/power
POWER_ANY_DIR ?= $(ANY_DIR)
POWER21_OUT ?= $(POWER_ANY_DIR)/signoff/power21
POWER21_NETLIST = $(POWER_ANY_DIR)/layout/spare_final.v
POWER_CONFIG = signoff/crocoite_pws_4tap_eco.toml
POWER_LIBERTY = $(SLOW_LIB) $(SRAM_LIBS)
SIGNOFF_JOBS ?= 4

.PHONY: power power-table power-table-fault power-activity power-idle power-estimates

power: power-table power-table-fault power-activity power-idle power-estimates

# $(call power_table,SIGN-OFF FOLDER,CONFIGURATION,OUTPUT BASE,CAPTION,NETLIST)
power_table = python3 scripts/power_table.py --instances $(1)/power/instances.tsv --report $(1)/report.json \
    --config $(2) --netlist $(5) --liberty $(POWER_LIBERTY) \
    --rst $(3).rst --tsv $(3).tsv --cells $(3)_cells.tsv --caption "$(4)"

# Workload power by unit and class
$(POWER_DIR)/power21.rst: $(POWER21_OUT)/power/instances.tsv $(POWER21_OUT)/report.json $(POWER21_NETLIST) \
    scripts/power_table.py scripts/unit_cells.py $(SRAM_LIBS)
	@mkdir -p $(@D)
	$(call power_table,$(POWER21_OUT),$(POWER_CONFIG),$(POWER_DIR)/power21,Release 2.1 in the workload at tt (mW),$(POWER21_NETLIST)) \
	    2>&1 | tee $(POWER_DIR)/power21.txt; test $${PIPESTATUS[0]} -eq 0

power-table: $(POWER_DIR)/power21.rst

# The table must refuse a line that it cannot read, an instance that it
# cannot place and a sum that is not the sign-off's. A copy that the sed
# leaves unchanged fails, so that a fault never passes by no longer applying
# to a new netlist.
POWER_FAULT_DIR = $(POWER_DIR)/faults
POWER_FAULTS = short stranger sum

# $(call power_table_faults,SIGN-OFF FOLDER,CONFIGURATION,NETLIST,FAULT FOLDER,LOG)
define power_table_faults
for fault in $(POWER_FAULTS); do mkdir -p $(4)/$$fault/power; done
sed '/^u_vmap\.g_512\.u_macro\t/s/\t[^\t]*$$//' $(1)/power/instances.tsv > $(4)/short/power/instances.tsv
sed 's/^u_dwell_end\.state_q\[0\]\$$_DFFE_PP0P_\t/stranger_cell\t/' $(1)/power/instances.tsv > $(4)/stranger/power/instances.tsv
cp $(1)/power/instances.tsv $(4)/sum/power/instances.tsv
cp $(1)/report.json $(4)/short/report.json
cp $(1)/report.json $(4)/stranger/report.json
sed 's/^\( *"power_mw": \)[0-9.]*,$$/\1150.0,/' $(1)/report.json > $(4)/sum/report.json
for copy in short/power/instances.tsv stranger/power/instances.tsv sum/report.json; do \
    if cmp -s $(1)/$${copy#*/} $(4)/$$copy; then echo "FAIL power table fault: $(4)/$$copy is unchanged"; exit 1; fi; \
done
{ $(expect_fail) --name "the SRAM u_vmap's line cut short" --log $(4)/short.txt \
      --expect '^FAIL power table: .*instances.tsv:[0-9]+: 5 fields, not 6: .u_vmap' -- \
      $(call power_table,$(4)/short,$(2),$(4)/short/table,fault,$(3)) && \
  $(expect_fail) --name "a flop renamed to an instance of no unit" --log $(4)/stranger.txt \
      --expect '^FAIL power table: .*instances.tsv:[0-9]+: instance stranger_cell .* is in no unit' -- \
      $(call power_table,$(4)/stranger,$(2),$(4)/stranger/table,fault,$(3)) && \
  $(expect_fail) --name "power_mw of 150 mW" --log $(4)/sum.txt \
      --expect "^FAIL power table: the table sums to .* and the sign-off's power_mw is 150.0000 mW" -- \
      $(call power_table,$(4)/sum,$(2),$(4)/sum/table,fault,$(3)); \
} 2>&1 | tee $(5); test $${PIPESTATUS[0]} -eq 0
endef

power-table-fault: $(POWER21_OUT)/power/instances.tsv $(POWER21_OUT)/report.json $(SRAM_LIBS)
	$(call power_table_faults,$(POWER21_OUT),$(POWER_CONFIG),$(POWER21_NETLIST),$(POWER_FAULT_DIR),$(POWER_DIR)/table_faults.txt)

# Duty of the passes and SRAM ports, idle windows and gated flops, from the
# workload run of the 2.1 sources at RTL with every signal dumped
POWER_ACTIVITY_DIR = $(POWER_DIR)/activity

$(POWER_ACTIVITY_DIR)/activity.json: $(ANY_DESIGN) $(ANY_SRC)/.cases $(POWER21_NETLIST) scripts/activity.py \
    scripts/power_table.py $(SRAM_LIBS)
	@mkdir -p $(@D)
	python3 scripts/activity.py --design $(ANY_DESIGN) --sim '$(call SIM_DUMP_RUN,tb_crocoite)' --define $(KIT_DEFINES) \
	    --source $(KIT_MODELS) $(ANY_SRAM_MODELS) $(ANY_RTL_SOURCES) $(ANY_SRC)/tb/tb_crocoite.sv \
	    --cases $(ANY_SRC)/tests/cases --netlist $(POWER21_NETLIST) --liberty $(POWER_LIBERTY) \
	    --work $(POWER_ACTIVITY_DIR) 2>&1 | tee $(POWER_DIR)/activity.txt; test $${PIPESTATUS[0]} -eq 0

power-activity: $(POWER_ACTIVITY_DIR)/activity.json

# Idle power: the sign-off's power check on a window of the workload run in
# which the block is idle
POWER_IDLE_CONFIG = signoff/crocoite_pws_4tap_eco_idle.toml
POWER_IDLE_OUT ?= $(POWER_DIR)/idle21

$(POWER_IDLE_OUT)/report.json: $(POWER_IDLE_CONFIG) $(POWER_CONFIG) $(POWER21_NETLIST)
	@mkdir -p $(POWER_DIR)
	env -u FLOW_MODE_PINS_FREE signoff run $(POWER_IDLE_CONFIG) -D any=$(POWER_ANY_DIR) --only power \
	    --out $(POWER_IDLE_OUT) -j $(SIGNOFF_JOBS) > $(POWER_DIR)/idle21.log 2>&1; status=$$?; \
	    cat $(POWER_DIR)/idle21.log; test $$status -eq 0 && grep -q '^SIGNOFF PARTIAL' $(POWER_DIR)/idle21.log

$(POWER_DIR)/idle21.rst: $(POWER_IDLE_OUT)/report.json scripts/power_table.py $(SRAM_LIBS)
	$(call power_table,$(POWER_IDLE_OUT),$(POWER_IDLE_CONFIG),$(POWER_DIR)/idle21,Release 2.1 idle at tt (mW),$(POWER21_NETLIST)) \
	    2>&1 | tee $(POWER_DIR)/idle21.txt; test $${PIPESTATUS[0]} -eq 0

power-idle: $(POWER_DIR)/idle21.rst

# Savings of each planned measure, estimated from the figures above
$(POWER_DIR)/estimates.rst: $(POWER_DIR)/power21.rst $(POWER_ACTIVITY_DIR)/activity.json scripts/power_estimate.py
	python3 scripts/power_estimate.py --cells $(POWER_DIR)/power21_cells.tsv --flops $(POWER_ACTIVITY_DIR)/flops.tsv \
	    --activity $(POWER_ACTIVITY_DIR)/activity.json --rst $@ 2>&1 | tee $(POWER_DIR)/estimates.txt; \
	    test $${PIPESTATUS[0]} -eq 0

power-estimates: $(POWER_DIR)/estimates.rst

# Release 2.2 after the change: the same figures for its layout and sign-off
# power run, read from POWER_LP_DIR and POWER22_OUT, and each measure against
# its estimate. make power22 runs them all once the sign-off has passed its
# power check.
POWER_LP_DIR ?= $(BUILD)/lp
POWER22_OUT ?= $(POWER_LP_DIR)/signoff/$(DESIGN)
POWER22_NETLIST = $(POWER_LP_DIR)/layout/6_final.v
POWER22_CONFIG = signoff/crocoite_pws_4tap_lp.toml
POWER_LP_SRC = $(POWER_LP_DIR)/src

.PHONY: power22 power22-table power22-table-fault power22-activity power22-idle power22-compare power22-faults

power22: power22-table power22-table-fault power22-activity power22-idle power22-compare power22-faults

# Workload power by unit and class
$(POWER_DIR)/power22.rst: $(POWER22_OUT)/power/instances.tsv $(POWER22_OUT)/report.json $(POWER22_NETLIST) \
    scripts/power_table.py scripts/unit_cells.py $(SRAM_LIBS)
	@mkdir -p $(@D)
	$(call power_table,$(POWER22_OUT),$(POWER22_CONFIG),$(POWER_DIR)/power22,Release 2.2 in the workload at tt (mW),$(POWER22_NETLIST)) \
	    2>&1 | tee $(POWER_DIR)/power22.txt; test $${PIPESTATUS[0]} -eq 0

power22-table: $(POWER_DIR)/power22.rst

power22-table-fault: $(POWER22_OUT)/power/instances.tsv $(POWER22_OUT)/report.json $(SRAM_LIBS)
	$(call power_table_faults,$(POWER22_OUT),$(POWER22_CONFIG),$(POWER22_NETLIST),$(POWER_DIR)/faults22,$(POWER_DIR)/table_faults22.txt)

# Flops behind gates in the 2.2 netlist, and the duty of the SRAM ports in the
# workload run of the 2.2 sources, whose hist and prev read enables are
# narrower than those of 2.1
POWER22_ACTIVITY_DIR = $(POWER_DIR)/activity22

$(POWER22_ACTIVITY_DIR)/activity.json: $(POWER_LP_DIR)/design.json $(POWER_LP_SRC)/.cases $(POWER22_NETLIST) \
    scripts/activity.py scripts/power_table.py $(SRAM_LIBS)
	@mkdir -p $(@D)
	python3 scripts/activity.py --design $(POWER_LP_DIR)/design.json --sim '$(call SIM_DUMP_RUN,tb_crocoite)' \
	    --define $(KIT_DEFINES) --source $(KIT_MODELS) $(SRAM_MACROS:%=$(POWER_LP_SRC)/tb/models/%.v) \
	    $(patsubst rtl/%,$(POWER_LP_SRC)/rtl/%,$(RTL_SOURCES)) $(POWER_LP_SRC)/tb/tb_crocoite.sv \
	    --cases $(POWER_LP_SRC)/tests/cases --netlist $(POWER22_NETLIST) --liberty $(POWER_LIBERTY) \
	    --work $(POWER22_ACTIVITY_DIR) 2>&1 | tee $(POWER_DIR)/activity22.txt; test $${PIPESTATUS[0]} -eq 0

power22-activity: $(POWER22_ACTIVITY_DIR)/activity.json

# Idle power on the window of 2.1, once the 2.2 dump shows it idle there.
# The sign-off compiles the sources that the design description names from
# the project's root, so POWER_LP_DIR must be a build of this tree's lp/
# patches, as its own build/lp is.
POWER22_IDLE_CONFIG = signoff/crocoite_pws_4tap_lp_idle.toml
POWER22_IDLE_OUT ?= $(POWER_DIR)/idle22

$(POWER_DIR)/idle22_window.txt: $(POWER22_ACTIVITY_DIR)/activity.json $(POWER22_IDLE_CONFIG) scripts/idle_window.py
	python3 scripts/idle_window.py --activity $< --config $(POWER22_IDLE_CONFIG) 2>&1 | tee $@; \
	    test $${PIPESTATUS[0]} -eq 0

$(POWER22_IDLE_OUT)/report.json: $(POWER_DIR)/idle22_window.txt $(POWER22_IDLE_CONFIG) $(POWER22_CONFIG) $(POWER22_NETLIST)
	env -u FLOW_MODE_PINS_FREE signoff run $(POWER22_IDLE_CONFIG) -D lp=$(POWER_LP_DIR) --only power \
	    --out $(POWER22_IDLE_OUT) -j $(SIGNOFF_JOBS) > $(POWER_DIR)/idle22.log 2>&1; status=$$?; \
	    cat $(POWER_DIR)/idle22.log; test $$status -eq 0 && grep -q '^SIGNOFF PARTIAL' $(POWER_DIR)/idle22.log

$(POWER_DIR)/idle22.rst: $(POWER22_IDLE_OUT)/report.json scripts/power_table.py $(SRAM_LIBS)
	$(call power_table,$(POWER22_IDLE_OUT),$(POWER22_IDLE_CONFIG),$(POWER_DIR)/idle22,Release 2.2 idle at tt (mW),$(POWER22_NETLIST)) \
	    2>&1 | tee $(POWER_DIR)/idle22.txt; test $${PIPESTATUS[0]} -eq 0

power22-idle: $(POWER_DIR)/idle22.rst

# 2.1 and 2.2 side by side, and each measure against its estimate
POWER_COMPARE_INPUTS = $(POWER_DIR)/power21.rst $(POWER_DIR)/power22.rst $(POWER_DIR)/idle21.rst $(POWER_DIR)/idle22.rst \
    $(POWER_DIR)/estimates.rst $(POWER_ACTIVITY_DIR)/activity.json $(POWER22_ACTIVITY_DIR)/activity.json
# $(call power_compare,ESTIMATES,OUTPUT BASE)
power_compare = python3 scripts/power_compare.py --before $(POWER_DIR)/power21.tsv --after $(POWER_DIR)/power22.tsv \
    --idle-before $(POWER_DIR)/idle21.tsv --idle-after $(POWER_DIR)/idle22.tsv --estimates $(1) \
    --activity-before $(POWER_ACTIVITY_DIR)/activity.json --activity-after $(POWER22_ACTIVITY_DIR)/activity.json \
    --rst $(2).rst --tsv $(2).tsv

$(POWER_DIR)/compare22.rst: $(POWER_COMPARE_INPUTS) scripts/power_compare.py
	$(call power_compare,$(POWER_DIR)/estimates.rst,$(POWER_DIR)/compare22) 2>&1 | tee $(POWER_DIR)/compare22.txt; \
	    test $${PIPESTATUS[0]} -eq 0

power22-compare: $(POWER_DIR)/compare22.rst

# The window check must refuse a window in the busy workload, and the
# comparison an estimate table without the SRAM port gates
POWER22_FAULT_DIR = $(POWER_DIR)/faults22

power22-faults: $(POWER22_ACTIVITY_DIR)/activity.json $(POWER_COMPARE_INPUTS)
	@mkdir -p $(POWER22_FAULT_DIR)
	sed -e 's/^from_ns = .*/from_ns = 500000/' -e 's/^to_ns = .*/to_ns = 524636/' $(POWER22_IDLE_CONFIG) \
	    > $(POWER22_FAULT_DIR)/busy_window.toml
	sed 's/^   \* - Gate on each SRAM port$$/   * - Gate on every SRAM port/' $(POWER_DIR)/estimates.rst \
	    > $(POWER22_FAULT_DIR)/estimates.rst
	if cmp -s $(POWER_DIR)/estimates.rst $(POWER22_FAULT_DIR)/estimates.rst; then \
	    echo "FAIL power compare fault: $(POWER22_FAULT_DIR)/estimates.rst is unchanged"; exit 1; fi
	{ $(expect_fail) --name "an idle window in the busy workload" --log $(POWER22_FAULT_DIR)/busy_window.txt \
	      --expect '^FAIL idle window: 500000 to 524636 ns of test=workload is not inside an idle stretch' -- \
	      python3 scripts/idle_window.py --activity $(POWER22_ACTIVITY_DIR)/activity.json \
	      --config $(POWER22_FAULT_DIR)/busy_window.toml && \
	  $(expect_fail) --name "no estimate for the SRAM port gates" --log $(POWER22_FAULT_DIR)/estimates.txt \
	      --expect '^FAIL power compare: .* has no estimate for Gate on each SRAM port' -- \
	      $(call power_compare,$(POWER22_FAULT_DIR)/estimates.rst,$(POWER22_FAULT_DIR)/compare); \
	} 2>&1 | tee $(POWER_DIR)/faults22.txt; test $${PIPESTATUS[0]} -eq 0

# Release 2.2.1: the workload power by unit and class and the power at rest,
# measured as for 2.2 on the same idle window. Its layout and sign-off power
# run are read from POWER_COH_DIR, which must be a build of this tree's coh/
# patches, as its own build/coh is.
POWER_COH_DIR ?= $(BUILD)/coh
POWER221_OUT ?= $(POWER_COH_DIR)/signoff/$(DESIGN)
POWER221_NETLIST = $(POWER_COH_DIR)/layout/6_final.v
POWER221_CONFIG = signoff/crocoite_pws_4tap_coh.toml
POWER_COH_SRC = $(POWER_COH_DIR)/src

.PHONY: power221 power221-table power221-activity power221-idle power221-faults

power221: power221-table power221-activity power221-idle power221-faults

$(POWER_DIR)/power221.rst: $(POWER221_OUT)/power/instances.tsv $(POWER221_OUT)/report.json $(POWER221_NETLIST) \
    scripts/power_table.py scripts/unit_cells.py $(SRAM_LIBS)
	@mkdir -p $(@D)
	$(call power_table,$(POWER221_OUT),$(POWER221_CONFIG),$(POWER_DIR)/power221,Release 2.2.1 in the workload at tt (mW),$(POWER221_NETLIST)) \
	    2>&1 | tee $(POWER_DIR)/power221.txt; test $${PIPESTATUS[0]} -eq 0

power221-table: $(POWER_DIR)/power221.rst

# The workload run of the 2.2.1 sources, dumped, to show the window idle
POWER221_ACTIVITY_DIR = $(POWER_DIR)/activity221

$(POWER221_ACTIVITY_DIR)/activity.json: $(POWER_COH_DIR)/design.json $(POWER_COH_SRC)/.cases $(POWER221_NETLIST) \
    scripts/activity.py scripts/power_table.py $(SRAM_LIBS)
	@mkdir -p $(@D)
	python3 scripts/activity.py --design $(POWER_COH_DIR)/design.json --sim '$(call SIM_DUMP_RUN,tb_crocoite)' \
	    --define $(KIT_DEFINES) --source $(KIT_MODELS) $(SRAM_MACROS:%=$(POWER_COH_SRC)/tb/models/%.v) \
	    $(patsubst rtl/%,$(POWER_COH_SRC)/rtl/%,$(RTL_SOURCES)) $(POWER_COH_SRC)/tb/tb_crocoite.sv \
	    --cases $(POWER_COH_SRC)/tests/cases --netlist $(POWER221_NETLIST) --liberty $(POWER_LIBERTY) \
	    --work $(POWER221_ACTIVITY_DIR) 2>&1 | tee $(POWER_DIR)/activity221.txt; test $${PIPESTATUS[0]} -eq 0

power221-activity: $(POWER221_ACTIVITY_DIR)/activity.json

POWER221_IDLE_CONFIG = signoff/crocoite_pws_4tap_coh_idle.toml
POWER221_IDLE_OUT ?= $(POWER_DIR)/idle221

$(POWER_DIR)/idle221_window.txt: $(POWER221_ACTIVITY_DIR)/activity.json $(POWER221_IDLE_CONFIG) scripts/idle_window.py
	python3 scripts/idle_window.py --activity $< --config $(POWER221_IDLE_CONFIG) 2>&1 | tee $@; \
	    test $${PIPESTATUS[0]} -eq 0

$(POWER221_IDLE_OUT)/report.json: $(POWER_DIR)/idle221_window.txt $(POWER221_IDLE_CONFIG) $(POWER221_CONFIG) $(POWER221_NETLIST)
	env -u FLOW_MODE_PINS_FREE signoff run $(POWER221_IDLE_CONFIG) -D coh=$(POWER_COH_DIR) --only power \
	    --out $(POWER221_IDLE_OUT) -j $(SIGNOFF_JOBS) > $(POWER_DIR)/idle221.log 2>&1; status=$$?; \
	    cat $(POWER_DIR)/idle221.log; test $$status -eq 0 && grep -q '^SIGNOFF PARTIAL' $(POWER_DIR)/idle221.log

$(POWER_DIR)/idle221.rst: $(POWER221_IDLE_OUT)/report.json scripts/power_table.py $(SRAM_LIBS)
	$(call power_table,$(POWER221_IDLE_OUT),$(POWER221_IDLE_CONFIG),$(POWER_DIR)/idle221,Release 2.2.1 idle at tt (mW),$(POWER221_NETLIST)) \
	    2>&1 | tee $(POWER_DIR)/idle221.txt; test $${PIPESTATUS[0]} -eq 0

power221-idle: $(POWER_DIR)/idle221.rst

# The window check must refuse a window in the busy workload of 2.2.1
POWER221_FAULT_DIR = $(POWER_DIR)/faults221

power221-faults: $(POWER221_ACTIVITY_DIR)/activity.json
	@mkdir -p $(POWER221_FAULT_DIR)
	sed -e 's/^from_ns = .*/from_ns = 500000/' -e 's/^to_ns = .*/to_ns = 524636/' $(POWER221_IDLE_CONFIG) \
	    > $(POWER221_FAULT_DIR)/busy_window.toml
	if cmp -s $(POWER221_IDLE_CONFIG) $(POWER221_FAULT_DIR)/busy_window.toml; then \
	    echo "FAIL power window fault: $(POWER221_FAULT_DIR)/busy_window.toml is unchanged"; exit 1; fi
	$(expect_fail) --name "an idle window in the busy workload" --log $(POWER221_FAULT_DIR)/busy_window.txt \
	    --expect '^FAIL idle window: 500000 to 524636 ns of test=workload is not inside an idle stretch' -- \
	    python3 scripts/idle_window.py --activity $(POWER221_ACTIVITY_DIR)/activity.json \
	    --config $(POWER221_FAULT_DIR)/busy_window.toml 2>&1 | tee $(POWER_DIR)/faults221.txt; test $${PIPESTATUS[0]} -eq 0
