# Proofs behind the survivors of the second mutant draw

.PHONY: lag-proof start-check

PROOF_DIR = $(BUILD)/proofs

# Mutant 5: bit 1 of the lag compare's input held at 1 changes nothing at
# NOTCH_TAPS = 3, and bit 0 held at 1 must be found to change tap_hist.
# The proof script reads rtl/ in the folder it runs in, so the proof of a
# patched copy runs in the copy's folder.
ifeq ($(RTL_DIR),rtl)
lag_proof = env LAG_WORK=$(PROOF_DIR)/lag $(YOSYS_RUN) scripts/notch_lag_proof.tcl
else
lag_proof = env --chdir=$(dir $(RTL_DIR)) LAG_WORK=$(abspath $(PROOF_DIR)/lag) $(YOSYS_RUN) $(CURDIR)/scripts/notch_lag_proof.tcl
endif

lag-proof:
	@mkdir -p $(PROOF_DIR) $(REPORT_DIR)
	{ LAG_BIT=1 LAG_MODE=const1 $(lag_proof) > $(PROOF_DIR)/lag_bit1.log 2>&1 || \
	      { grep -E 'ERROR|unproven' $(PROOF_DIR)/lag_bit1.log; echo "FAIL lag compare: bit 1 held at 1 is not proved harmless"; exit 1; }; \
	  grep -E '^(lag compare|  Of those)' $(PROOF_DIR)/lag_bit1.log; \
	  $(expect_fail) --name "lag compare, bit 0 held at 1" --log $(PROOF_DIR)/lag_bit0.log \
	      --expect 'unproven \$$equiv cells in .equiv_status -assert' --show '^(lag compare.*|ERROR.*)$$' -- env LAG_BIT=0 LAG_MODE=const1 $(lag_proof); \
	} 2>&1 | tee $(REPORT_DIR)/lag_proof.txt; test $${PIPESTATUS[0]} -eq 0

# Mutant 102: every bench case on the RTL with a check bound into dwell_end
# that pass_start never comes outside IDLE. Without the hold on smp_ready
# (stream_in never owes a PRF B pass) the check must fire. At four taps the
# faulty run keeps going after its first error, because the compare catches
# that copy about 20,000 cycles before pass_start first comes outside IDLE.
# At three taps the check fires before the compare, and the run stays as it
# was released.
START_CHECK = $(BENCH_DIR)/dwell_end_check.sv
START_DIR = $(PROOF_DIR)/start
START_FAULT = $(START_DIR)/no_hold/stream_in.sv
START_FAULT_PLUSARGS = $(if $(filter 4,$(NOTCH_TAPS)), +keep_going)
start_run = python3 scripts/bench_cases.py --sim '$(call SIM_RUN,tb_crocoite)$(1)'$(design_option)$(cases_option) --define $(KIT_DEFINES) \
    --source $(KIT_MODELS) $(SRAM_MODELS)

start-check:
	@mkdir -p $(REPORT_DIR)
	python3 scripts/rtl_fault.py --source $(RTL_DIR)/stream_in.sv --drop "pass_owed <= 1'b1;" --output $(START_FAULT)
	{ $(call start_run) $(RTL_SOURCES) $(BENCH_DIR)/tb_crocoite.sv $(START_CHECK) --label "RTL with the start check" \
	      --work $(START_DIR)/rtl && \
	  $(expect_fail) --name "stream_in without the PRF B hold" --log $(START_DIR)/no_hold.txt --expect '^FAIL ' -- \
	      $(call start_run,$(START_FAULT_PLUSARGS)) $(patsubst $(RTL_DIR)/stream_in.sv,$(START_FAULT),$(RTL_SOURCES)) $(BENCH_DIR)/tb_crocoite.sv $(START_CHECK) \
	      --label "RTL without the PRF B hold" --work $(START_DIR)/no_hold && \
	  { grep -l 'dwell_end: pass_start asserted' $(START_DIR)/no_hold/*.log || \
	      { echo "FAIL start check: the faulty RTL failed the bench, but not the start check"; exit 1; }; }; \
	} 2>&1 | tee $(REPORT_DIR)/start_check.txt; test $${PIPESTATUS[0]} -eq 0
