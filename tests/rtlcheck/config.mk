# Length parser alone, with the block's synthesis settings (flow/config.mk)
CASE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(CASE_DIR)/../..)

export PLATFORM = asap7
export DESIGN_NAME = leduc_mrx_length_parser
export DESIGN_NICKNAME = parser
export VERILOG_FILES = $(PROJECT_DIR)/rtl/leduc_mrx_pkg.sv $(PROJECT_DIR)/rtl/leduc_mrx_length_parser.sv
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SLANG_ARGS = --no-implicit-memories
export SDC_FILE = $(CASE_DIR)/parser.sdc
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000
