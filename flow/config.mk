# LEDUC-MRX on ASAP7, OpenROAD-flow-scripts settings by stage

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
KIT := $(FLOW_HOME)/platforms/asap7

export PLATFORM = asap7
export DESIGN_NAME = leduc_mrx
export DESIGN_NICKNAME = leduc_mrx

# Design
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
# Unpacked arrays stay registers named by their index, as the RTL names them.
# With memory inference, Yosys's memory mapping renumbered the counters and the
# write queues' slots, and the rtl check (signoff-1) could not pair 1,175 of
# their registers with the RTL's.
export SYNTH_SLANG_ARGS = --no-implicit-memories
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export PROJECT_CONSTRAINTS = $(PROJECT_DIR)/constraints
export FLOW_DIR

# Macros: context store and crossing FIFO
export ADDITIONAL_LEFS = $(KIT)/lef/fakeram_256x64.lef \
                         $(KIT)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(KIT)/lib/NLDM/fakeram_256x64.lib \
                         $(KIT)/lib/NLDM/fakeregfile_128x64.lib

# The register file macro ships no layout, so the merge must accept its empty cell.
export GDS_ALLOW_EMPTY = fake.*

# Libraries: LVT first gives the flops and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis at the slow corner. The stock adder map (FAx1, HAxp5) is slow at
# SS, so it and Yosys's own ABC pass are left out and ABC maps every adder for
# delay.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Floorplan. The scan flops go in before the outline is sized, so 48% counts
# them, with the macros. The aspect ratio is height over width (1.4:1 wide).
export CORE_UTILIZATION = 48
export CORE_ASPECT_RATIO = 0.7143
export CORE_MARGIN = 2.16
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PRE_TAPCELL_TCL = $(FLOW_DIR)/channels.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_supply.tcl

# Placement
export PLACE_DENSITY = 0.60

# Routability-driven placement took 14 of 15 minutes on a 30,000-cell trial,
# and timing-driven placement 21 of 25 minutes on the full design, so both are
# left out and timing is repaired after placement.
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/resize_pre.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/resize_post.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/check_place.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree
# The controllers' move, the trunks and the macro clock pins are in
# cts_trunks.tcl, which also gives the tree builder its arguments. Timing is
# repaired in cts_repair.tcl, after the constraints are read again so that
# the port budgets count from the built tree.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_trunks.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TIMING_SDC_FILE = $(SDC_FILE)
export CTS_TRUNK_BUFFER = BUFx16f_ASAP7_75t_SL
# A trunk takes one buffer for each 120 um. At 90 um, release-2's core PLL
# trunk (91.6 um from the clk_core pin to the controller) took a second
# buffer, which added 23 ps of cell delay where its half of the wire cost 8
# ps, and clk_core's insertion at the tree was 354.8 ps against 350 ps.
export CTS_TRUNK_SPACING = 120
export CTS_LEAF_BUFFER = BUFx12f_ASAP7_75t_SL
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 40

# Repair margins, in ps as the libraries count. Routing took back what repair
# won at global route: on route-2's 200 worst routed endpoints, slack fell by
# 13 ps at the median, 23.5 ps at the 90th percentile and 47 ps at most from
# the global-route estimate to the extraction (drift-1). Placement, the tree
# and global route repair to 25 ps, and the ECO stage (flow/eco_vt.tcl, run
# by make after the final stage) takes the tail by flavor swaps.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 25
# The flow clears its own variables outside their stages, so the repair at
# placement (resize_post.tcl) reads the margin under a name of ours
export PLACEMENT_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)

# Slew and capacitance margins, in percent of the libraries' limits. With
# none, route-2 ended with 585 pins over the 320 ps slew limit at SS, up to
# 401 ps, and a few outputs over 23.04 fF (signoff-1).
export SLEW_MARGIN = 20
export CAP_MARGIN = 10

# After the tree and at global route, repair works on the worst fifth of the
# failing endpoints. With all of them, repair after the tree made no pass in
# 20 minutes (cts-1).
export TNS_END_PERCENT = 20

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_report.tcl
export ROUTE_ADJUST_M2 = 0.5
export ROUTE_ADJUST_M3 = 0.3
export ROUTE_ADJUST_UPPER = 0.2
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Final report
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_corners.tcl
