# Checks of our own: scan shift, four-state run, IHP reference

include tools/sim.mk

# Sources the checks read. A patched copy passes its own folders, and the
# bench scripts are told the description and cases only when they are not
# the default ones.
RTL_DIR ?= rtl
BENCH_DIR ?= tb
DESIGN_JSON ?= design.json
CASES_DIR ?= tests/cases
design_option = $(if $(filter-out design.json,$(DESIGN_JSON)), --design $(DESIGN_JSON))
cases_option = $(if $(filter-out tests/cases,$(CASES_DIR)), --cases $(CASES_DIR))

.PHONY: scan-sim scan-sim-faults xcheck xcheck-faults equiv-final ihp-synth ihp-timing ihp-sim

KIT_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
    $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SRAM_MODELS = $(SRAM_MACROS:%=$(BENCH_DIR)/models/%.v)
# Functional cell models, with a 1 ns clock-to-output on flops and latches
# so that zero-delay clock buffers and gates cannot race the data.
KIT_DEFINES = FUNCTIONAL UNIT_DELAY=\#1

# Scan shift on the final netlist, with its clock tree and repair buffers
# (SCAN_STAGE=3_4_detail_place takes the placed one)
SCAN_STAGE ?= $(FINAL_STAGE)
SCAN_DIR = $(BUILD)/scan
SCAN_NETLIST = $(SCAN_DIR)/$(SCAN_STAGE).v
SCAN_CHAIN_REPORT = $(REPORT_DIR)/scan_chains.txt

$(SCAN_NETLIST): $(LAYOUT_DIR)/$(SCAN_STAGE).odb scripts/write_netlist.tcl
	@mkdir -p $(@D) $(LOG_DIR)
	NETLIST_DB=$< NETLIST_FILE=$@ $(LAYOUT_RUN) scripts/write_netlist.tcl > $(LOG_DIR)/scan_netlist.log 2>&1

scan_sim = python3 scripts/scan_sim.py --chains $(SCAN_CHAIN_REPORT) --bench $(BENCH_DIR)/scan_shift_tb.sv --lockup-cell $(LOCKUP_CELL) \
    --sim '$(call SIM_RUN,scan_shift_tb) $(SIM_GATE_FLAGS)' --source $(KIT_MODELS) $(SRAM_MODELS) \
    --define $(KIT_DEFINES)

scan-sim: $(SCAN_NETLIST)
	@mkdir -p $(REPORT_DIR)
	$(scan_sim) --netlist $(SCAN_NETLIST) --work $(SCAN_DIR)/run 2>&1 | tee $(REPORT_DIR)/scan_sim.txt; \
	    test $${PIPESTATUS[0]} -eq 0

# Each faulty copy of the netlist must fail the scan shift check
SCAN_FAULT_DIR = $(SCAN_DIR)/faults
scan_fault = python3 scripts/scan_netlist_fault.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAIN_REPORT)
expect_fail = python3 scripts/expect_fail.py

scan-sim-faults: $(SCAN_NETLIST)
	@mkdir -p $(REPORT_DIR)
	$(scan_fault) --output $(SCAN_FAULT_DIR)/cut.v --cut 3:700
	$(scan_fault) --output $(SCAN_FAULT_DIR)/swap.v --swap 5:300 5:310
	$(scan_fault) --output $(SCAN_FAULT_DIR)/lockup.v --bypass-lockup
	{ for fault in cut swap lockup; do \
	    $(expect_fail) --name "scan link $$fault" --log $(SCAN_FAULT_DIR)/$$fault.txt --expect '^FAIL scan shift:' -- \
	        $(scan_sim) --netlist $(SCAN_FAULT_DIR)/$$fault.v --work $(SCAN_FAULT_DIR)/$$fault || exit 1; \
	done; } 2>&1 | tee $(REPORT_DIR)/scan_sim_faults.txt; test $${PIPESTATUS[0]} -eq 0

# Four-state run of the RTL
XCHECK_DIR = $(BUILD)/xcheck
XCHECK_CASES = workload core_reset apb_resets
XCHECK_CYCLES = 20000
xcheck_run = python3 scripts/xcheck.py --sim '$(call SIM_RUN,xcheck_tb)' --define $(KIT_DEFINES) \
    --include $(RTL_INCLUDE) --source $(KIT_MODELS) $(SRAM_MODELS) $(RTL_SOURCES) $(BENCH_DIR)/tb_crocoite.sv $(BENCH_DIR)/xcheck_tb.sv \
    --cycles $(XCHECK_CYCLES)$(cases_option)

xcheck:
	@mkdir -p $(REPORT_DIR)
	$(xcheck_run) --test $(XCHECK_CASES) --work $(XCHECK_DIR)/run 2>&1 | tee $(REPORT_DIR)/xcheck.txt; \
	    test $${PIPESTATUS[0]} -eq 0

# A control register without its reset must fail the four-state run
XCHECK_FAULT_DIR = $(XCHECK_DIR)/faults

xcheck-faults:
	@mkdir -p $(REPORT_DIR)
	python3 scripts/rtl_fault.py --source $(RTL_DIR)/alert_out.sv --drop "count <= '0;" \
	    --output $(XCHECK_FAULT_DIR)/alert_count/alert_out.sv
	python3 scripts/rtl_fault.py --source $(RTL_DIR)/refl_pipe.sv --drop "refl_out_valid <= 1'b0;" \
	    --output $(XCHECK_FAULT_DIR)/refl_valid/refl_pipe.sv
	{ $(expect_fail) --name "alert_out.count without reset" --log $(XCHECK_FAULT_DIR)/alert_count.txt \
	    --expect '^FAIL xcheck:' --expect '^  workload: alert_valid unknown' -- \
	    $(xcheck_run) --test workload --work $(XCHECK_FAULT_DIR)/alert_count \
	    --replace $(RTL_DIR)/alert_out.sv=$(XCHECK_FAULT_DIR)/alert_count/alert_out.sv && \
	  $(expect_fail) --name "refl_pipe.refl_out_valid without reset" --log $(XCHECK_FAULT_DIR)/refl_valid.txt \
	    --expect '^FAIL xcheck:' --expect '^  workload: refl_out_valid unknown' -- \
	    $(xcheck_run) --test workload --work $(XCHECK_FAULT_DIR)/refl_valid \
	    --replace $(RTL_DIR)/refl_pipe.sv=$(XCHECK_FAULT_DIR)/refl_valid/refl_pipe.sv; \
	} 2>&1 | tee $(REPORT_DIR)/xcheck_faults.txt; test $${PIPESTATUS[0]} -eq 0

# Equivalence of the final routed netlist with the RTL
equiv-final:
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(LAYOUT_DIR)/$(FINAL_STAGE).v

# IHP SG13G2 reference: the same RTL with the IHP wrappers, at the slow corner
IHP_DIR = $(BUILD)/ihp
IHP_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
IHP_SLOW_LIB = $(IHP_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
IHP_SRAM_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
IHP_SRAM_LIBS = $(IHP_SRAM_MACROS:%=$(IHP_KIT)/sg13g2_sram/lib/%_slow_1p08V_125C.lib)
IHP_LEFS = $(IHP_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(IHP_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $(IHP_SRAM_MACROS:%=$(IHP_KIT)/sg13g2_sram/lef/%.lef)
IHP_RTL_SOURCES = $(filter-out $(RTL_DIR)/sky130/%,$(RTL_SOURCES)) $(sort $(wildcard $(RTL_DIR)/ihp/*.sv))
IHP_NETLIST = $(IHP_DIR)/synth/netlist.v
IHP_PERIOD = 12.5

# No scan in the reference, so scan flops and latches stay out as in sky130
IHP_DONT_USE = sg13g2_sighold sg13g2_antennanp sg13g2_sdf* sg13g2_dlh* sg13g2_dll*

# The constraints take the kit's input driver and typical-only macros from
# the environment. Every IHP SRAM has a slow view, so none is derated.
IHP_SDC ?= $(FLOW_SDC)
IHP_SDC_ENV = SDC_DRIVER_CELL='sg13g2_buf_2 X' SDC_TYPICAL_MACROS=
ihp_sdc_check = grep -q 'SDC_DRIVER_CELL' $(IHP_SDC) || \
    { echo "FAIL $(IHP_SDC) names the sky130 input driver outright, so it cannot time IHP cells"; exit 1; }

$(eval $(call stamp,ihp_synth,$(IHP_RTL_SOURCES) tools/synth.tcl $(IHP_SDC),$(NOTCH_TAPS) $(IHP_DONT_USE) $(IHP_SLOW_LIB) $(IHP_SRAM_LIBS) $(SYNTH_VERSION)))

$(IHP_NETLIST): $(STAMP_DIR)/ihp_synth.sha
	@$(ihp_sdc_check)
	@mkdir -p $(LOG_DIR)
	$(IHP_SDC_ENV) SYNTH_TOP=$(DESIGN) SYNTH_SOURCES="$(IHP_RTL_SOURCES)" SYNTH_INCLUDE="$(RTL_INCLUDE)" \
	    SYNTH_LIBERTY="$(IHP_SLOW_LIB) $(IHP_SRAM_LIBS)" SYNTH_LEF="$(IHP_LEFS)" SYNTH_DONT_USE="$(IHP_DONT_USE)" \
	    SYNTH_SDC=$(IHP_SDC) SYNTH_SDC_DIR=/opt/signoff SYNTH_OUT=$(IHP_DIR)/synth \
	    $(SYNTH_RUN) > $(LOG_DIR)/ihp_synth.log 2>&1 || { tail -20 $(LOG_DIR)/ihp_synth.log; echo "FAIL IHP synthesis"; exit 1; }

ihp-synth: $(IHP_NETLIST)
	@grep -v '^#' $(IHP_DIR)/synth/results.txt | head -5

# Functional mode as sign-off reads it: scan_en and test_mode held at 0.
# The netlist is timed as synthesized without wires, then placed with the
# SRAMs in two rows and repaired, with wires estimated from the placement.
# Clocks stay ideal in both. The placed figures decide.
IHP_RC_FILE = $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
IHP_UTILIZATION = 0.46
IHP_PLACE_DENSITY = 0.60
IHP_MACRO_STRIP = 40
IHP_MACRO_GAP = 40
IHP_MACRO_HALO = 10
IHP_CORE_MARGIN = 10
ihp_timing_env = $(IHP_SDC_ENV) FLOW_MODE_PINS_FREE=0 TIMING_TOP=$(DESIGN) TIMING_NETLIST=$(IHP_NETLIST) \
    TIMING_SDC=$(IHP_SDC) TIMING_LIBERTY="$(IHP_SLOW_LIB) $(IHP_SRAM_LIBS)" TIMING_LEF="$(IHP_LEFS)" \
    TIMING_REPORT=$(IHP_DIR)/paths

ihp-timing: $(IHP_NETLIST)
	@mkdir -p $(REPORT_DIR)
	$(ihp_timing_env) TIMING_FLOP_PATTERN='sg13g2_*df*' TIMING_BUFFER_PATTERN='sg13g2_buf_*' \
	    TIMING_MACRO_PATTERN='RM_IHPSG13_*' $(LAYOUT_RUN) scripts/ihp_timing.tcl > $(IHP_DIR)/timing.log 2>&1 || \
	    { tail -20 $(IHP_DIR)/timing.log; echo "FAIL IHP timing run"; exit 1; }
	$(ihp_timing_env) TIMING_RC_FILE=$(IHP_RC_FILE) TIMING_DONT_USE="$(IHP_DONT_USE)" \
	    IHP_UTILIZATION=$(IHP_UTILIZATION) IHP_PLACE_DENSITY=$(IHP_PLACE_DENSITY) IHP_MACRO_STRIP=$(IHP_MACRO_STRIP) \
	    IHP_MACRO_GAP=$(IHP_MACRO_GAP) IHP_MACRO_HALO=$(IHP_MACRO_HALO) IHP_CORE_MARGIN=$(IHP_CORE_MARGIN) \
	    $(LAYOUT_RUN) scripts/ihp_place.tcl > $(IHP_DIR)/place.log 2>&1 || \
	    { tail -20 $(IHP_DIR)/place.log; echo "FAIL IHP placement run"; exit 1; }
	python3 scripts/timing_summary.py --log $(IHP_DIR)/timing.log $(IHP_DIR)/place.log --period $(IHP_PERIOD) \
	    --label "IHP slow corner (1.08 V, 125 C)" 2>&1 | tee $(REPORT_DIR)/ihp_timing.txt; test $${PIPESTATUS[0]} -eq 0

# Gate level, zero delay, every run of the bench as design.json lists it
IHP_MODELS = $(IHP_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(IHP_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(IHP_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(IHP_SRAM_MACROS:%=$(IHP_KIT)/sg13g2_sram/verilog/%.v)
IHP_BENCH_RUNS ?= $(DESIGN_JSON)

ihp-sim: $(IHP_NETLIST)
	@mkdir -p $(REPORT_DIR)
	python3 scripts/bench_cases.py --sim '$(call SIM_RUN,tb_crocoite) $(SIM_GATE_FLAGS)' --define FUNCTIONAL \
	    --source $(IHP_MODELS) $(IHP_NETLIST) $(BENCH_DIR)/tb_crocoite.sv --design $(IHP_BENCH_RUNS)$(cases_option) \
	    --label "IHP gate level" --work $(IHP_DIR)/sim 2>&1 | tee $(REPORT_DIR)/ihp_sim.txt; test $${PIPESTATUS[0]} -eq 0
