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

# $(call power_table,SIGN-OFF FOLDER,CONFIGURATION,OUTPUT BASE,CAPTION)
power_table = python3 scripts/power_table.py --instances $(1)/power/instances.tsv --report $(1)/report.json \
    --config $(2) --netlist $(POWER21_NETLIST) --liberty $(POWER_LIBERTY) \
    --rst $(3).rst --tsv $(3).tsv --cells $(3)_cells.tsv --caption "$(4)"

# Workload power by unit and class
$(POWER_DIR)/power21.rst: $(POWER21_OUT)/power/instances.tsv $(POWER21_OUT)/report.json $(POWER21_NETLIST) \
    scripts/power_table.py scripts/unit_cells.py $(SRAM_LIBS)
	@mkdir -p $(@D)
	$(call power_table,$(POWER21_OUT),$(POWER_CONFIG),$(POWER_DIR)/power21,Release 2.1 in the workload at tt (mW)) \
	    2>&1 | tee $(POWER_DIR)/power21.txt; test $${PIPESTATUS[0]} -eq 0

power-table: $(POWER_DIR)/power21.rst

# The table must refuse a line that it cannot read, an instance that it
# cannot place and a sum that is not the sign-off's
POWER_FAULT_DIR = $(POWER_DIR)/faults
POWER_FAULTS = short stranger sum

power-table-fault: $(POWER21_OUT)/power/instances.tsv $(POWER21_OUT)/report.json $(SRAM_LIBS)
	for fault in $(POWER_FAULTS); do mkdir -p $(POWER_FAULT_DIR)/$$fault/power; done
	sed '/^u_vmap\.g_512\.u_macro\t/s/\t[^\t]*$$//' $< > $(POWER_FAULT_DIR)/short/power/instances.tsv
	sed 's/^u_dwell_end\.state_q\[0\]\$$_DFFE_PP0P_\t/stranger_cell\t/' $< > $(POWER_FAULT_DIR)/stranger/power/instances.tsv
	cp $< $(POWER_FAULT_DIR)/sum/power/instances.tsv
	cp $(POWER21_OUT)/report.json $(POWER_FAULT_DIR)/short/report.json
	cp $(POWER21_OUT)/report.json $(POWER_FAULT_DIR)/stranger/report.json
	sed 's/^\( *"power_mw": \)[0-9.]*,$$/\1150.0,/' $(POWER21_OUT)/report.json > $(POWER_FAULT_DIR)/sum/report.json
	{ $(expect_fail) --name "the SRAM u_vmap's line cut short" --log $(POWER_FAULT_DIR)/short.txt \
	      --expect '^FAIL power table: .*instances.tsv:[0-9]+: 5 fields, not 6: .u_vmap' -- \
	      $(call power_table,$(POWER_FAULT_DIR)/short,$(POWER_CONFIG),$(POWER_FAULT_DIR)/short/table,fault) && \
	  $(expect_fail) --name "a flop renamed to an instance of no unit" --log $(POWER_FAULT_DIR)/stranger.txt \
	      --expect '^FAIL power table: .*instances.tsv:[0-9]+: instance stranger_cell .* is in no unit' -- \
	      $(call power_table,$(POWER_FAULT_DIR)/stranger,$(POWER_CONFIG),$(POWER_FAULT_DIR)/stranger/table,fault) && \
	  $(expect_fail) --name "power_mw of 150 mW" --log $(POWER_FAULT_DIR)/sum.txt \
	      --expect "^FAIL power table: the table sums to .* and the sign-off's power_mw is 150.0000 mW" -- \
	      $(call power_table,$(POWER_FAULT_DIR)/sum,$(POWER_CONFIG),$(POWER_FAULT_DIR)/sum/table,fault); \
	} 2>&1 | tee $(POWER_DIR)/table_faults.txt; test $${PIPESTATUS[0]} -eq 0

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
	$(call power_table,$(POWER_IDLE_OUT),$(POWER_IDLE_CONFIG),$(POWER_DIR)/idle21,Release 2.1 idle at tt (mW)) \
	    2>&1 | tee $(POWER_DIR)/idle21.txt; test $${PIPESTATUS[0]} -eq 0

power-idle: $(POWER_DIR)/idle21.rst

# Savings of each planned measure, estimated from the figures above
$(POWER_DIR)/estimates.rst: $(POWER_DIR)/power21.rst $(POWER_ACTIVITY_DIR)/activity.json scripts/power_estimate.py
	python3 scripts/power_estimate.py --cells $(POWER_DIR)/power21_cells.tsv --flops $(POWER_ACTIVITY_DIR)/flops.tsv \
	    --activity $(POWER_ACTIVITY_DIR)/activity.json --rst $@ 2>&1 | tee $(POWER_DIR)/estimates.txt; \
	    test $${PIPESTATUS[0]} -eq 0

power-estimates: $(POWER_DIR)/estimates.rst
