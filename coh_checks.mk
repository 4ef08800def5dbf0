# Own checks of release 2.2.1 on the patched copy

COH_OWN_CHECKS += coh-bench-fault

# The bench of the copy on the RTL of 2.2, whose coherence test clips the
# normalized R0 to 24 bits: the run with the case coherence_clip must fail on
# the first F word over its incoherent gate, which 2.2 gives as valid.
COH_FAULT_DIR = $(COH_DIR)/faults
COH_SRAM_MODELS = $(SRAM_MACROS:%=$(COH_SRC)/tb/models/%.v)

.PHONY: coh-bench-fault
coh-bench-fault: coh-src lp-rtl
	@mkdir -p $(COH_DIR)/reports
	$(expect_fail) --name "normalized R0 clipped to 24 bits" --log $(COH_FAULT_DIR)/r0_clip.txt \
	    --expect '^FAIL .*: 1 of [0-9]+ runs \(coherent_thencoherence_clip\)$$' \
	    --expect 'coherent_thencoherence_clip: FAIL: .* of epoch 1 \(expected file line [0-9]+\): expected 00040000 last 0, received 20040000 last 0' -- \
	    python3 scripts/bench_cases.py --sim '$(call SIM_RUN,tb_crocoite)' --define $(KIT_DEFINES) \
	    --source $(KIT_MODELS) $(COH_SRAM_MODELS) $(LP_RTL_SOURCES) $(COH_SRC)/tb/tb_crocoite.sv \
	    --design $(COH_DESIGN) --cases $(COH_SRC)/tests/cases \
	    --label "RTL of 2.2 with R0 clipped" --work $(COH_FAULT_DIR)/r0_clip/run \
	    2>&1 | tee $(COH_DIR)/reports/bench_fault.txt; test $${PIPESTATUS[0]} -eq 0
