# Tool commands, included by the Makefile

SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr

SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl
LAYOUT_RUN = $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit
SYNTH_VERSION = $(shell $(SYNTH_TOOL) --version 2>/dev/null)
LAYOUT_VERSION = $(shell $(LAYOUT_TOOL) -version 2>/dev/null)

# Clock tree limits, passed as the layout tool's own options
CTS_TOOL_ARGS = -max_skew $(CTS_MAX_SKEW) -max_slew $(CTS_MAX_SLEW)
