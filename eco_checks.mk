# Own checks of release 1.1 on the patched copy and the ECO's layout

# Each check runs as its 1.0 target in a second make in the ECO's folder.
# There the final stage is the ECO's, the layout of 1.0 is frozen, and the
# bench, cases and description are the copy's.
ECO_FINAL_STAGE = eco_final
ECO_CHECK_MAKE = $(ECO_MAKE) FINAL_STAGE=$(ECO_FINAL_STAGE) LAYOUT_FROZEN=1 RTL_DIR=$(ECO_SRC)/rtl \
    BENCH_DIR=$(ECO_SRC)/tb CASES_DIR=$(ECO_SRC)/tests/cases DESIGN_JSON=$(ECO_DESIGN)

# The ECO keeps the floorplan of 1.0, so its floorplan check starts from
# the 1.0 scan swap.
ECO_START_DEF ?= $(LAYOUT_DIR)/2_3_scan_swap.def

ECO_SECOND_MAKE_CHECKS = eco-scan-sim eco-xcheck eco-equiv-final eco-ihp-timing eco-ihp-sim eco-check-floorplan \
    eco-density eco-lag-proof eco-start-check eco-clock-insertion eco-lef-pins
ECO_OWN_CHECKS = $(ECO_SECOND_MAKE_CHECKS) eco-bench-fault eco-meet-fault eco-taps-fault eco-except-list
# The sign-off's folder of 1.1, as SIGNOFF_OUT gives it in the second make
ECO_SIGNOFF_OUT = $(ECO_DIR)/signoff/$(DESIGN)
ECO_SIGNOFF_LOG = $(ECO_DIR)/signoff/$(DESIGN)_eco.log
ECO_OWN_CHECKS_AFTER = eco-handoff-timing eco-handoff-timing-faults eco-risk-paths

.PHONY: eco-views $(ECO_SECOND_MAKE_CHECKS) $(ECO_OWN_CHECKS_AFTER)

# What each needs of the copy; none builds the ECO's layout
eco-scan-sim eco-xcheck eco-ihp-timing eco-ihp-sim eco-lag-proof eco-start-check eco-views: eco-src
eco-equiv-final: eco-src eco-synth
eco-views: eco-layout

# The floorplan check reads the run-time SRAM LEFs without making them
eco-check-floorplan: ECO_CHECK_ARGS = PLACED_DEF=$(ECO_DIR)/layout/$(ECO_FINAL_STAGE).def \
    FLOORPLAN_START_DEF=$(ECO_START_DEF) $(SRAM_MACROS:%=$(ECO_DIR)/views/%.lef)

$(ECO_SECOND_MAKE_CHECKS) $(ECO_OWN_CHECKS_AFTER) eco-views: eco-%:
	+$(ECO_CHECK_MAKE) $(ECO_CHECK_ARGS) $*

# The bench on a copy whose RAISED is set one cycle after the alert bit, from
# a registered strobe: the check of every ALERTS read must fail it.
ECO_FAULT_DIR = $(ECO_DIR)/faults
ECO_LATE_RTL = $(ECO_FAULT_DIR)/raise_late/src/rtl/registers.sv

.PHONY: eco-bench-fault
eco-bench-fault: eco-src
	@mkdir -p $(ECO_DIR)/reports
	python3 scripts/raise_late_fault.py --source $(ECO_SRC) --output $(ECO_FAULT_DIR)/raise_late/src
	$(expect_fail) --name "RAISED one cycle after the alert bit" --log $(ECO_FAULT_DIR)/raise_late.txt \
	    --expect '^FAIL ' --expect 'without their RAISED bits' -- \
	    python3 scripts/bench_cases.py --sim '$(call SIM_RUN,tb_crocoite)' --define $(KIT_DEFINES) \
	    --source $(KIT_MODELS) $(SRAM_MODELS) $(patsubst $(ECO_SRC)/rtl/registers.sv,$(ECO_LATE_RTL),$(ECO_RTL_SOURCES)) \
	    $(ECO_SRC)/tb/tb_crocoite.sv --design $(ECO_DESIGN) --cases $(ECO_SRC)/tests/cases \
	    --label "RTL with RAISED one cycle late" --work $(ECO_FAULT_DIR)/raise_late/run \
	    2>&1 | tee $(ECO_DIR)/reports/bench_fault.txt; test $${PIPESTATUS[0]} -eq 0

# $(call eco_bench,RTL,CASES,LABEL,WORK): every bench run of the patched copy
# on other RTL files or cases
eco_bench = python3 scripts/bench_cases.py --sim '$(call SIM_RUN,tb_crocoite)' --define $(KIT_DEFINES) \
    --source $(KIT_MODELS) $(SRAM_MODELS) $(1) $(ECO_SRC)/tb/tb_crocoite.sv --design $(ECO_DESIGN) \
    --cases $(2) --label "$(3)" --work $(4)

# The meeting rule of a raise and a write of 1 to RAISED, checked in the cycle
# in which the bench finds that a write acts. A register file whose writes act
# a cycle later than its reads must pass, and one in which the write wins over
# the raise must fail.
ECO_SLOW_WRITE = $(ECO_FAULT_DIR)/slow_write/src
ECO_CLEAR_WINS = $(ECO_FAULT_DIR)/clear_wins/src

.PHONY: eco-meet-fault
eco-meet-fault: eco-src
	@mkdir -p $(ECO_DIR)/reports
	python3 scripts/raise_meet_fault.py --source $(ECO_SRC) --variant slow-write --output $(ECO_SLOW_WRITE)
	python3 scripts/raise_meet_fault.py --source $(ECO_SRC) --variant clear-wins --output $(ECO_CLEAR_WINS)
	{ $(call eco_bench,$(patsubst $(ECO_SRC)/%,$(ECO_SLOW_WRITE)/%,$(ECO_RTL_SOURCES)),$(ECO_SRC)/tests/cases,RTL with writes a cycle slower than reads,$(ECO_FAULT_DIR)/slow_write/run) && \
	  $(expect_fail) --name "a write of 1 to RAISED that wins over the raise" --log $(ECO_FAULT_DIR)/clear_wins.txt \
	      --expect '^FAIL ' --expect 'no later than the raise cycle \(lag -?[0-9]+\), cleared it' -- \
	      $(call eco_bench,$(patsubst $(ECO_SRC)/%,$(ECO_CLEAR_WINS)/%,$(ECO_RTL_SOURCES)),$(ECO_SRC)/tests/cases,RTL where the clear wins,$(ECO_FAULT_DIR)/clear_wins/run); \
	} 2>&1 | tee $(ECO_DIR)/reports/meet_fault.txt; test $${PIPESTATUS[0]} -eq 0

# The patched copy at three taps against cases made for four taps: the tap
# count in STATUS must fail every bench run.
ECO_TAPS_FAULT = $(ECO_FAULT_DIR)/taps/src

.PHONY: eco-taps-fault
eco-taps-fault: eco-src
	@mkdir -p $(ECO_DIR)/reports
	python3 scripts/taps_fault.py --source $(ECO_SRC) --rtl-taps 3 --case-taps 4 --output $(ECO_TAPS_FAULT)
	$(expect_fail) --name "RTL at three taps with cases for four" --log $(ECO_FAULT_DIR)/taps.txt \
	    --expect 'FAIL .*: ([0-9]+) of \1 runs' --expect 'STATUS gives NOTCH_TAPS = 3, the cases are for 4' -- \
	    $(call eco_bench,$(patsubst $(ECO_SRC)/%,$(ECO_TAPS_FAULT)/%,$(ECO_RTL_SOURCES)),$(ECO_TAPS_FAULT)/tests/cases,RTL at three taps with cases for four,$(ECO_FAULT_DIR)/taps/run) \
	    2>&1 | tee $(ECO_DIR)/reports/taps_fault.txt; test $${PIPESTATUS[0]} -eq 0

# The frozen check's exceptions in the configuration of 1.1 must be exactly
# the cells that the ECO swept or resized and the flops that it added. A cell
# list with one more swept cell must fail.
ECO_CELLS = $(ECO_DIR)/reports/eco_cells.txt
eco_except = python3 scripts/eco_except.py --config signoff/crocoite_pws_eco.toml --registers 'u_registers.raised*'

.PHONY: eco-except-list
eco-except-list: $(ECO_CELLS)
	@mkdir -p $(ECO_FAULT_DIR)
	{ cat $(ECO_CELLS); echo "removed _000123_ sky130_fd_sc_hd__inv_1 not swept by the ECO"; } > $(ECO_FAULT_DIR)/eco_cells.txt
	{ $(eco_except) --cells $(ECO_CELLS) && \
	  $(expect_fail) --name "one more swept cell" --log $(ECO_FAULT_DIR)/except.txt --expect '^FAIL eco exceptions: 1 changed' -- \
	      $(eco_except) --cells $(ECO_FAULT_DIR)/eco_cells.txt; \
	} 2>&1 | tee $(ECO_DIR)/reports/except_list.txt; test $${PIPESTATUS[0]} -eq 0
