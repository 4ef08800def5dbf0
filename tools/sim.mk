# Simulator commands, included by checks.mk

SIM_TOOL ?= poppy
SIM_THREADS ?= 4
SIM_SEED ?= 1

# $(call SIM_RUN,TOP): compile and run at once in four states, exit 1 on
# $error. FILE_LIST in the command stands for the file list, which the
# check scripts write.
SIM_RUN = $(SIM_TOOL) sim --threads $(SIM_THREADS) --seed $(SIM_SEED) --top $(1) -f FILE_LIST

# Gate level: zero-delay cells from the kit's models, timing checks off
SIM_GATE_FLAGS = -nospecify

SIM_VERSION = $(shell $(SIM_TOOL) --version 2>/dev/null)

# $(call SIM_DUMP_RUN,TOP): SIM_RUN with every signal of the run, arrays
# included, dumped as VCD to DUMP_FILE, which the scripts replace as they do
# FILE_LIST
SIM_DUMP_RUN = $(call SIM_RUN,$(1)) -vcd DUMP_FILE +vcd_arrays
