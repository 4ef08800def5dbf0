# Metal density of the GDS against the kit's density deck

.PHONY: density density-faults

DENSITY_DECK = $(PDK_ROOT)/sky130A/libs.tech/klayout/drc/met_min_ca_density.lydrc
DENSITY_WINDOW = 700
DENSITY_STEP = 70
density_run = $(PYTHON_EXE) scripts/density.py --deck $(DENSITY_DECK) --window $(DENSITY_WINDOW) \
    --step $(DENSITY_STEP) --threads $(THREADS)

density:
	@mkdir -p $(REPORT_DIR)
	$(density_run) --gds $(GDS_FILE) 2>&1 | tee $(REPORT_DIR)/density.txt; test $${PIPESTATUS[0]} -eq 0

# A missing GDS, a missing layer and a layer above the maximum must each fail
DENSITY_FAULT_DIR = $(BUILD)/density/faults
DENSITY_FULL = li1=0.2 m1=0.2 m2=0.2 m3=0.2 m4=0.2 m5=0.2

density-faults:
	@mkdir -p $(REPORT_DIR) $(DENSITY_FAULT_DIR)
	$(PYTHON_EXE) scripts/density_fault.py --output $(DENSITY_FAULT_DIR)/no_li1.gds \
	    --share $(filter-out li1=%,$(DENSITY_FULL))
	$(PYTHON_EXE) scripts/density_fault.py --output $(DENSITY_FAULT_DIR)/dense_m2.gds \
	    --share $(filter-out m2=%,$(DENSITY_FULL)) m2=0.7
	{ $(expect_fail) --name "no GDS" --log $(DENSITY_FAULT_DIR)/missing.txt --expect '^FAIL density: no GDS' -- \
	      $(density_run) --gds $(DENSITY_FAULT_DIR)/missing.gds && \
	  $(expect_fail) --name "no li1" --log $(DENSITY_FAULT_DIR)/no_li1.txt --expect '^FAIL density: .* no shapes on li1' -- \
	      $(density_run) --gds $(DENSITY_FAULT_DIR)/no_li1.gds && \
	  $(expect_fail) --name "m2 at 70%" --log $(DENSITY_FAULT_DIR)/dense_m2.txt \
	      --expect '^m2 .* FAIL$$' --expect '^FAIL density: m2 above' -- \
	      $(density_run) --gds $(DENSITY_FAULT_DIR)/dense_m2.gds; \
	} 2>&1 | tee $(REPORT_DIR)/density_faults.txt; test $${PIPESTATUS[0]} -eq 0
