# Tool commands, included by the Makefile

SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr

SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl
LAYOUT_RUN = $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit
SYNTH_VERSION = $(shell $(SYNTH_TOOL) --version 2>/dev/null)
LAYOUT_VERSION = $(shell $(LAYOUT_TOOL) -version 2>/dev/null)

# Clock tree limits, passed as the layout tool's own options
CTS_TOOL_ARGS = -max_skew $(CTS_MAX_SKEW) -max_slew $(CTS_MAX_SLEW)

# Open tools of the steps that the four above do not run: OpenROAD for the
# pictures, the hand-off extraction and views, and the reports; its timer for
# the hand-off timing check; Yosys for the proofs. No make file outside
# tools/ names a tool program.
OPENROAD_TOOL ?= openroad
STA_TOOL ?= sta
YOSYS_TOOL ?= yosys
# A picture from a DEF, drawn without a display
IMAGE_RUN = QT_QPA_PLATFORM=offscreen $(OPENROAD_TOOL) -no_init -no_splash -exit
# Extraction, views, reports and checks on the layout
HANDOFF_OPENROAD = $(OPENROAD_TOOL) -no_init -no_splash -threads $(THREADS) -exit
# Static timing of the hand-off views alone
STA_RUN = $(STA_TOOL) -no_init -no_splash -exit
# A Yosys script
YOSYS_RUN = $(YOSYS_TOOL) -c
