# Equivalence of the stitched netlist with the RTL, by eqcheck

EQUIV_TOOL ?= eqcheck
EQUIV_DIR = $(BUILD)/equiv
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 1800
EQUIV_NETLIST ?= $(LAYOUT_DIR)/3_2_scan_stitch.v

# Outputs that the RTL ties off and the layout rewires
EQUIV_DROP_PORTS = scan_out

# Every clock of the design description
EQUIV_CLOCKS = $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("$(DESIGN_JSON)"))["clocks"]))')

# Lines of a run that the fault targets repeat, and the verdict of a run
# that ended in a counterexample
EQUIV_VERDICT_LINES = ^((?:Verdict|equiv): .*)$$
EQUIV_COUNTEREXAMPLE = ^Verdict: NOT-EQUIVALENT

.PHONY: equiv

# The folder is rebuilt on every run. eqcheck refuses a path through a link
# and inputs in its own folder, so it runs in the resolved folder and finds
# every input in in/.
equiv: $(EQUIV_NETLIST) $(NETLIST) $(SRAM_LIBS)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in

	$(synth_env) SYNTH_OUT=$(EQUIV_DIR)/in/synth SYNTH_STAGES=$(EQUIV_DIR)/in/synth/stages \
	    $(SYNTH_TOOL) tools/equiv/stages.tcl > $(EQUIV_DIR)/synth.log 2>&1 || { tail -20 $(EQUIV_DIR)/synth.log; exit 1; }
	@cmp -s $(EQUIV_DIR)/in/synth/netlist.v $(NETLIST) || \
	    echo "equiv: note: the run with stages gave another netlist than $(NETLIST), so the hints fit less well"

	$(SYNTH_TOOL) ref --top $(DESIGN) -G NOTCH_TAPS=$(NOTCH_TAPS) $(addprefix -I ,$(RTL_INCLUDE)) \
	    $(addprefix --lib ,$(SLOW_LIB) $(SRAM_LIBS)) $(addprefix --remove-port ,$(EQUIV_DROP_PORTS)) \
	    --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_SOURCES) \
	    > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }

	sed $(foreach port,$(EQUIV_DROP_PORTS),-e '/^ *$(port),$$/d' -e 's/^\( *\)output\(.*\) $(port);$$/\1wire\2 $(port);/') \
	    $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/net.v
	@for port in $(EQUIV_DROP_PORTS); do \
	    if grep -qE "^ *(output .* $$port;|$$port[,)])" $(EQUIV_DIR)/in/net.v; then \
	        echo "equiv: $$port is still a port of the netlist copy"; exit 1; \
	    fi; \
	done

	sed -e 's|@TOP@|$(DESIGN)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' \
	    -e "s|@CLOCKS@|$$(printf "'%s', " $(EQUIV_CLOCKS) | sed 's/, $$//')|" \
	    -e "s|@LIBERTY@|$$(for lib in $(SLOW_LIB) $(SRAM_LIBS); do printf "'%s', " "$$(realpath $$lib)"; done | sed 's/, $$//')|" \
	    tools/equiv/job.yaml.in > $(EQUIV_DIR)/job.yaml

	cd "$$(realpath $(EQUIV_DIR))" && { $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -m1 -o 'Verdict: .*' eqcheck.log 2>/dev/null || tail -20 run.log; \
	    case $$status in \
	        0) echo "equiv: equivalent" ;; \
	        1) echo "equiv: not equivalent, see $(EQUIV_DIR)/report.json" ;; \
	        2) echo "equiv: no answer (budget $(EQUIV_BUDGET_S) s), which fails" ;; \
	        *) echo "equiv: the job was refused or the checker could not run (exit $$status)" ;; \
	    esac; \
	    exit $$status; }
