# Constant entry case, with the block's synthesis settings
CASE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export PLATFORM = asap7
export DESIGN_NAME = constant_entry
export DESIGN_NICKNAME = constant_entry
export VERILOG_FILES = $(CASE_DIR)/constant_entry.sv
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SLANG_ARGS = --no-implicit-memories
export SDC_FILE = $(CASE_DIR)/parser.sdc
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000
