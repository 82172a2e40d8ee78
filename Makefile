# LEDUC-MRX build

NUM_CORES ?= 8
BUILD := build/flow
GLOBAL_ONLY ?= 0
RESULTS := $(BUILD)/results/asap7/leduc_mrx/base
LOGS := $(BUILD)/logs/asap7/leduc_mrx/base
PLACED := $(RESULTS)/3_place.odb

# The platform overwrites DONT_USE_CELLS, so the flow gets it on its command
# line: the stock list without SDF*, so that repair can size the scan flops,
# and DFFHQx4 and DFFLQx4, which have no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*

# -j1: the flow's own Makefile is serial (2_floorplan.sdc has no rule of its
# own and fails when a parallel make reaches it before 2_1_floorplan.odb), and
# under `make -jN` a sub-make would otherwise share the jobserver
FLOW := $(MAKE) -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(BUILD) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)"

export TMPDIR := /tmp

.PHONY: synth floorplan place cts route final gds views flow-% model bench early global-place \
	check-floorplan check-floorplan-bad clock-tree clock-tree-bad picture layout-picture pin-table ci clean

# Flow stages. The flow reads the constraints once, after synthesis, and
# OpenSTA only warns about a name that matches nothing, so its log is searched.
synth floorplan place:
	$(FLOW) $@
	@if grep -E "STA-[0-9]+\] ((pin|port|instance|net|clock|cell|lib cell) '.*' not found|no valid objects)" $(LOGS)/1_synth.log; then \
		echo "a constraint matches nothing"; exit 1; fi

# The tree, then hold in each test mode in a session of its own
# (flow/modes_hold.tcl), since the flow's repair reads the functional
# constraints only. The test modes' database replaces 4_cts.odb.
TEST_HOLD_MARGIN ?= 10
HOLD_DONE := $(RESULTS)/4_2_hold.done
HOLD_RUN = $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/modes_hold.tcl TEST_HOLD_MARGIN=$(TEST_HOLD_MARGIN)

cts:
	$(FLOW) cts
	$(MAKE) $(HOLD_DONE)

$(HOLD_DONE): $(RESULTS)/4_1_cts.odb flow/modes_hold.tcl constraints/shift.sdc constraints/capture.sdc \
		constraints/clocks.tcl constraints/ports.tcl constraints/crossings.tcl
	$(HOLD_RUN) HOLD_MODE=shift RUN_LOG_NAME_STEM=4_2_hold_shift \
		HOLD_INPUT=$(CURDIR)/$(RESULTS)/4_1_cts.odb HOLD_OUTPUT=$(CURDIR)/$(RESULTS)/4_2_hold_shift.odb
	$(HOLD_RUN) HOLD_MODE=capture RUN_LOG_NAME_STEM=4_2_hold_capture \
		HOLD_INPUT=$(CURDIR)/$(RESULTS)/4_2_hold_shift.odb HOLD_OUTPUT=$(CURDIR)/$(RESULTS)/4_2_hold_capture.odb
	cp $(RESULTS)/4_2_hold_capture.odb $(RESULTS)/4_cts.odb
	grep -h "^modes_hold:" $(LOGS)/4_2_hold_shift.log $(LOGS)/4_2_hold_capture.log
	touch $@

route: cts
	$(FLOW) route

# Routed database, GDS, netlist and constraints, with a SPEF for each corner,
# then the ECO on it (6_2_pre_eco.odb keeps the database before the ECO)
final gds: route
	$(FLOW) finish
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/unique_names.tcl RUN_LOG_NAME_STEM=6_2_unique_names
	cp $(RESULTS)/6_final.odb $(RESULTS)/6_2_pre_eco.odb
	cp $(RESULTS)/6_final_WC.spef $(RESULTS)/6_2_pre_eco.spef
	$(MAKE) eco

# ECO by flavor swaps on the routed database (flow/eco_vt.tcl): no wire
# changes. One session a mode and a corner finds the swaps, each after the
# swaps of those before it; the swaps are applied, the netlist, DEF,
# extraction and GDS written again, and every mode and corner verified, nine
# sessions side by side at one thread each (pinned). The corners share one
# extraction, as signoff's SS, TT and FF do here. A capacitance miss at FF
# that no swap mends is then split by eco-route; any miss left is printed
# and left to signoff.
ECO_DONE := $(RESULTS)/6_3_eco.done
ECO_SWAPS := $(RESULTS)/6_3_eco_swaps.txt
ECO_FIND_ORDER := func:SS func:TT func:FF capture:SS capture:TT capture:FF shift:SS shift:TT shift:FF
ECO_SESSION = ECO_SWAPS=$(CURDIR)/$(ECO_SWAPS) ECO_CONSTRAINTS=$(CURDIR)/constraints \
	openroad -no_init -threads 1 -exit flow/eco_vt.tcl

.PHONY: eco eco-find eco-verify eco-route
eco: $(ECO_DONE)

$(ECO_DONE): $(RESULTS)/6_2_pre_eco.odb flow/eco_vt.tcl flow/eco_route.tcl constraints/func.sdc constraints/shift.sdc \
		constraints/capture.sdc constraints/clocks.tcl constraints/ports.tcl constraints/crossings.tcl
	$(MAKE) eco-find
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=6_3_eco_apply ECO_STEP=apply \
		ECO_SWAPS=$(CURDIR)/$(ECO_SWAPS) ECO_DB=$(CURDIR)/$(RESULTS)/6_2_pre_eco.odb ECO_RESULTS=$(CURDIR)/$(RESULTS)
	$(MAKE) eco-route
	touch $@

eco-find:
	rm -f $(ECO_SWAPS)
	echo "# instance old_master new_master reason: written by flow/eco_vt.tcl" > $(ECO_SWAPS)
	for pair in $(ECO_FIND_ORDER); do \
		mode=$${pair%:*}; corner=$${pair#*:}; \
		ECO_STEP=find ECO_MODE=$$mode ECO_CORNER=$$corner ECO_DB=$(RESULTS)/6_2_pre_eco.odb \
		ECO_SPEF=$(RESULTS)/6_2_pre_eco.spef $(ECO_SESSION) > $(LOGS)/6_3_eco_find_$${mode}_$$corner.log 2>&1 \
			|| { tail -20 $(LOGS)/6_3_eco_find_$${mode}_$$corner.log; exit 1; }; \
		grep "^eco:" $(LOGS)/6_3_eco_find_$${mode}_$$corner.log; \
	done

# A capacitance miss at FF that no swap mends: its net split by a buffer and
# routed again (flow/eco_route.tcl), at the cost of a detailed route over the
# whole die (42 min and 46 GB at 14 threads in eco-route-1). A register on a
# clock tree's branch net moves to a leaf, and a macro pin short of hold at
# FF gets a buffer of its own, in the same route. It does nothing when there
# is none of these. Each round reads the extraction that the round before it
# wrote, so a second round mends what a route took back from nets that it did
# not touch (eco-6 left a neighbour of its buffers at +0.01 ps of hold); the
# rounds end at the first that finds nothing, or after ECO_ROUTE_ROUNDS.
ECO_ROUTE_ROUNDS ?= 2
eco-route:
	for round in $$(seq $(ECO_ROUTE_ROUNDS)); do \
		$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_4_eco_route_$$round ECO_ROUND=$$round \
			ECO_RESULTS=$(CURDIR)/$(RESULTS) ECO_SPEF=$(CURDIR)/$(RESULTS)/6_final_BC.spef \
			ECO_CONSTRAINTS=$(CURDIR)/constraints || exit 1; \
		grep -q "^eco route: .*nothing to do" $(LOGS)/6_4_eco_route_$$round.log && break; \
		if [ $$round = $(ECO_ROUTE_ROUNDS) ]; then echo "eco route: round $$round was the last"; fi; \
	done
	$(FLOW) do-gds
	$(MAKE) eco-verify || echo "eco: misses remain (above), left to signoff"

eco-verify:
	echo $(ECO_FIND_ORDER) | tr ' ' '\n' | xargs -P 9 -I{} sh -c 'pair={}; mode=$${pair%:*}; corner=$${pair#*:}; \
		ECO_STEP=verify ECO_MODE=$$mode ECO_CORNER=$$corner ECO_DB=$(RESULTS)/6_final.odb \
		ECO_SPEF=$(RESULTS)/6_final_WC.spef $(ECO_SESSION) > $(LOGS)/6_3_eco_verify_$${mode}_$$corner.log 2>&1'; \
	status=$$?; grep -h "^eco verify:" $(LOGS)/6_3_eco_verify_*.log; exit $$status

# Hand-off views: GDS, LEF abstract, a Liberty model for each mode and
# corner, netlist, SPEF, and the constraints with their reasons. views-only
# writes them from a database that exists, such as RESULTS=build/route2/...
VIEWS ?= build/views
MODES := func shift capture
CORNERS := WC BC

.PHONY: views-only views-check views-check-bad

views: final
	$(MAKE) views-only

views-only:
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.gds $(VIEWS)/leduc_mrx.gds
	cp $(RESULTS)/6_final.v $(VIEWS)/leduc_mrx.v
	cp -r constraints $(VIEWS)/constraints
	for corner in $(CORNERS); do \
		cp $(RESULTS)/6_final_$$corner.spef $(VIEWS)/leduc_mrx_$$corner.spef || exit 1; \
	done
	for corner in $(CORNERS); do for mode in $(MODES); do echo $$mode $$corner; done; done | \
		xargs -P 3 -L 1 sh -c 'ODB=$(RESULTS)/6_final.odb SPEF=$(RESULTS)/6_final_$$1.spef VIEWS=$(VIEWS) \
			VIEW_MODE=$$0 VIEW_CORNER=$$1 openroad -no_init -threads 2 -exit flow/final_views.tcl \
			> $(VIEWS)/views_$$0_$$1.log 2>&1 || { tail -5 $(VIEWS)/views_$$0_$$1.log; exit 255; }'
	grep -h "^views:" $(VIEWS)/views_*.log | grep -v "no flat figure"
	ls $(VIEWS)

# Every view read back, with every arc of every model against flat timing on
# the database (FLAT=logs takes the flat figures of an earlier run), and the
# same check seen to fail on a model without the arcs of one port, on a model
# with one arc made faster and on an abstract with a pin and an obstruction
# missing
FLAT ?= run
VIEWS_CHECK = RESULTS=$(RESULTS) openroad -no_init -exit scripts/check_views.tcl

views-check:
	VIEWS=$(VIEWS) LOGS=$(VIEWS)_check FLAT=$(FLAT) $(VIEWS_CHECK)

views-check-bad:
	rm -rf $(VIEWS)_bad_arcs $(VIEWS)_bad_faster $(VIEWS)_bad_lef
	mkdir -p $(VIEWS)_bad_arcs $(VIEWS)_bad_faster $(VIEWS)_bad_lef
	ln -s $(abspath $(VIEWS))/* $(VIEWS)_bad_arcs/
	ln -s $(abspath $(VIEWS))/* $(VIEWS)_bad_faster/
	ln -s $(abspath $(VIEWS))/* $(VIEWS)_bad_lef/
	rm $(VIEWS)_bad_arcs/leduc_mrx_func_WC.lib $(VIEWS)_bad_faster/leduc_mrx_func_WC.lib $(VIEWS)_bad_lef/leduc_mrx.lef
	sed -f tests/cases/views_arcs_removed.sed $(VIEWS)/leduc_mrx_func_WC.lib > $(VIEWS)_bad_arcs/leduc_mrx_func_WC.lib
	sed -f tests/cases/views_arc_faster.sed $(VIEWS)/leduc_mrx_func_WC.lib > $(VIEWS)_bad_faster/leduc_mrx_func_WC.lib
	sed -f tests/cases/views_lef_broken.sed $(VIEWS)/leduc_mrx.lef > $(VIEWS)_bad_lef/leduc_mrx.lef
	@if VIEWS=$(VIEWS)_bad_arcs LOGS=$(VIEWS)_check FLAT=logs $(VIEWS_CHECK) > $(VIEWS)_bad_arcs/check.log 2>&1; then \
		echo "check_views passed tests/cases/views_arcs_removed.sed"; exit 1; fi
	grep "^FAIL arcs .*leduc_mrx_func_WC.lib .*in_tdata\[0\] setup" $(VIEWS)_bad_arcs/check.log
	grep "^FAIL ocv .*leduc_mrx_func_WC.lib: .*without a model arc: .*in_tdata\[0\]" $(VIEWS)_bad_arcs/check.log
	@if VIEWS=$(VIEWS)_bad_faster LOGS=$(VIEWS)_check FLAT=logs $(VIEWS_CHECK) > $(VIEWS)_bad_faster/check.log 2>&1; then \
		echo "check_views passed tests/cases/views_arc_faster.sed"; exit 1; fi
	grep "^FAIL ocv .*leduc_mrx_func_WC.lib: .*1 optimistic: in_tdata\[0\]/clk_core/setup_rising/rise" $(VIEWS)_bad_faster/check.log
	test $$(grep -c "^FAIL" $(VIEWS)_bad_faster/check.log) -eq 1
	@if VIEWS=$(VIEWS)_bad_lef LOGS=$(VIEWS)_bad_lef FLAT=0 $(VIEWS_CHECK) > $(VIEWS)_bad_lef/check.log 2>&1; then \
		echo "check_views passed tests/cases/views_lef_broken.sed"; exit 1; fi
	grep "^FAIL lef .*missing in_tready" $(VIEWS)_bad_lef/check.log
	grep "^FAIL lef .*obstruction on M4" $(VIEWS)_bad_lef/check.log

# Any other ORFS target, such as flow-gui_place or flow-clean_place
flow-%:
	$(FLOW) $*

# Murphi models, outside CI
model:
	model/run.sh

# Sign-off groups that need only the sources: mutants since the bench passed
# on the RTL, coverage since it reached its bars
bench:
	signoff run signoff/leduc_mrx.toml --only lock,design,bench,coverage,mutants --out build/signoff/leduc_mrx.sources

# Constraints and taps on the placed database
early: $(PLACED)
	signoff run signoff/leduc_mrx.toml --early $(PLACED) --out build/signoff/leduc_mrx.early

$(PLACED):
	$(FLOW) place

# Floorplan and scan targets on the placed database, and the same check seen
# to fail on a placement that breaks them
check-floorplan: $(PLACED)
	PLACED=$(PLACED) GLOBAL_ONLY=$(GLOBAL_ONLY) openroad -no_init -exit scripts/check_floorplan.tcl

check-floorplan-bad: $(PLACED)
	@if PLACED=$(PLACED) GLOBAL_ONLY=$(GLOBAL_ONLY) CASE=tests/cases/floorplan_bad.tcl openroad -no_init -exit scripts/check_floorplan.tcl \
		> $(BUILD)/check_floorplan_bad.log 2>&1; then \
		echo "check_floorplan passed tests/cases/floorplan_bad.tcl"; exit 1; fi
	grep FAIL $(BUILD)/check_floorplan_bad.log

# Insertion delay and skew of every clock tree in every mode, and the same
# check seen to fail on the skew of a tree with one register clocked late
CLOCK_TREE_DB ?= $(RESULTS)/6_final.odb
CLOCK_TREE_SPEF ?= $(if $(filter %6_final.odb,$(CLOCK_TREE_DB)),$(RESULTS)/6_final_WC.spef)
CLOCK_TREE := ODB=$(CLOCK_TREE_DB) $(if $(CLOCK_TREE_SPEF),SPEF=$(CLOCK_TREE_SPEF)) \
	openroad -no_init -exit scripts/clock_tree_report.tcl

clock-tree:
	LOGS=$(BUILD)/clock_tree $(CLOCK_TREE)

clock-tree-bad:
	@if LOGS=$(BUILD)/clock_tree_bad CASE=tests/cases/clock_tree_bad.tcl $(CLOCK_TREE) \
		> $(BUILD)/clock_tree_bad.log 2>&1; then \
		echo "clock_tree_report passed tests/cases/clock_tree_bad.tcl"; exit 1; fi
	grep "FAIL skew" $(BUILD)/clock_tree_bad.log

# Picture of the placed design
picture: $(PLACED)
	ODB=$(PLACED) OUT=$(BUILD)/placed.boxes openroad -no_init -exit scripts/dump_placement.tcl
	python3 scripts/placement_picture.py $(BUILD)/placed.boxes $(BUILD)/placed.png

# Picture of the routed database, macros, cells and wires of every layer, and
# a copy of 128 colours for the README (ImageMagick), which keeps it under 500 KB
layout-picture: $(RESULTS)/6_final.odb
	ODB=$(RESULTS)/6_final.odb OUT=$(BUILD)/final.png WIDTH=1000 QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit scripts/layout_picture.tcl
	convert $(BUILD)/final.png -colors 128 PNG8:$(BUILD)/final_small.png

# Pin positions of the final database for the integration notes (doc/pins.csv)
pin-table: $(RESULTS)/6_final.odb
	ODB=$(RESULTS)/6_final.odb CSV=doc/pins.csv openroad -no_init -exit scripts/pin_table.tcl

# CI: the bench and its mutants beside synthesis and global placement, then
# the early sign-off and the floorplan check on the globally placed database,
# where cells are not yet legalised and only the rows are held to the keep-outs
GLOBAL_PLACED := $(RESULTS)/3_3_place_gp.odb

global-place:
	$(FLOW) $(CURDIR)/$(GLOBAL_PLACED)
	@if grep -E "STA-[0-9]+\] ((pin|port|instance|net|clock|cell|lib cell) '.*' not found|no valid objects)" $(LOGS)/1_synth.log; then \
		echo "a constraint matches nothing"; exit 1; fi

ci:
	$(MAKE) -j2 bench global-place
	$(MAKE) early check-floorplan check-floorplan-bad PLACED=$(GLOBAL_PLACED) GLOBAL_ONLY=1

clean:
	rm -rf $(BUILD)

# Own checks of the targets that sign-off does not measure. Each runs on
# CHECK_DB (the placed database unless given), and each has a -bad target
# that must see it fail on a case in tests/cases/.
CHECK_DB ?= $(PLACED)
CHECKS := build/scripts
# Icarus 13 cannot read some legal SystemVerilog of the RTL (a loop index into
# a two-dimensional packed array, part selects of packed-struct members), so
# it simulates the RTL as read_slang elaborates it, written out by Yosys.
XPROP_FRONTEND ?= slang

.PHONY: occ occ-bad scan-shift scan-shift-bad gates gates-bad check-targets check-targets-bad \
	check-crossings check-crossings-bad xprop xprop-bad metastability metastability-bad \
	register-served register-served-bad

# Scan shift through every chain of the netlist written from the database
scan-shift: $(CHECK_DB)
	ODB=$(CHECK_DB) tests/scan/run.sh

scan-shift-bad: $(CHECK_DB)
	@mkdir -p $(CHECKS)
	@if ODB=$(CHECK_DB) SCAN_BUILD=$(CHECKS)/scan_bad CASE=tests/cases/scan_chain_broken.tcl \
		tests/scan/run.sh > $(CHECKS)/scan_bad.log 2>&1; then \
		echo "scan shift passed tests/cases/scan_chain_broken.tcl"; exit 1; fi
	grep -E "^chain +5 .*FAIL" $(CHECKS)/scan_bad.log
	grep "^SCAN FAIL: 1 of 16 chains" $(CHECKS)/scan_bad.log

# Macro clock gates in shift, capture and functional mode on the same
# netlist, and a context macro whose gate enable is tied high
gates: $(CHECK_DB)
	ODB=$(CHECK_DB) tests/gates/run.sh

gates-bad: $(CHECK_DB)
	@mkdir -p $(CHECKS)
	@if ODB=$(CHECK_DB) GATES_BUILD=$(CHECKS)/gates_bad CASE=tests/cases/gates_enable_high.tcl \
		tests/gates/run.sh > $(CHECKS)/gates_bad.log 2>&1; then \
		echo "macro clock gate simulation passed tests/cases/gates_enable_high.tcl"; exit 1; fi
	grep -E "^cache\.store\.g_bank\[0\]\.g_half\[0\]\.sram\.macro/clk .*FAIL" $(CHECKS)/gates_bad.log
	grep "^GATES FAIL: 1 of 18 macro clock pins" $(CHECKS)/gates_bad.log

# SLVT share, outline and utilisation
check-targets: $(CHECK_DB)
	ODB=$(CHECK_DB) openroad -no_init -exit scripts/check_targets.tcl

check-targets-bad: $(CHECK_DB)
	@mkdir -p $(CHECKS)
	@if ODB=$(CHECK_DB) CASE=tests/cases/targets_slvt.tcl openroad -no_init -exit scripts/check_targets.tcl \
		> $(CHECKS)/targets_slvt.log 2>&1; then \
		echo "check_targets passed tests/cases/targets_slvt.tcl"; exit 1; fi
	grep "^FAIL slvt" $(CHECKS)/targets_slvt.log
	@if ODB=$(CHECK_DB) CASE=tests/cases/targets_outline.tcl openroad -no_init -exit scripts/check_targets.tcl \
		> $(CHECKS)/targets_outline.log 2>&1; then \
		echo "check_targets passed tests/cases/targets_outline.tcl"; exit 1; fi
	grep "^FAIL aspect_ratio" $(CHECKS)/targets_outline.log

# Gray pointer data paths and synchroniser stage to stage at SS (SPEF= once routed).
# The bad case moves cells, so it estimates wires from placement, never a SPEF.
check-crossings: $(CHECK_DB)
	ODB=$(CHECK_DB) SPEF=$(SPEF) openroad -no_init -exit scripts/check_crossing_paths.tcl

check-crossings-bad: $(CHECK_DB)
	@mkdir -p $(CHECKS)
	@if SPEF= ODB=$(CHECK_DB) CASE=tests/cases/crossing_far_gray.tcl openroad -no_init -exit scripts/check_crossing_paths.tcl \
		> $(CHECKS)/crossings_bad.log 2>&1; then \
		echo "check_crossing_paths passed tests/cases/crossing_far_gray.tcl"; exit 1; fi
	grep -E "^FAIL publish_gray\[0\]" $(CHECKS)/crossings_bad.log

# Four-state reset simulation of the RTL (XPROP_FRONTEND=slang: as read_slang elaborates it)
xprop:
	FRONTEND=$(XPROP_FRONTEND) tests/xprop/run.sh

xprop-bad:
	@mkdir -p $(CHECKS)
	@if FRONTEND=$(XPROP_FRONTEND) XPROP_BUILD=$(CHECKS)/xprop_bad CASE=tests/cases/xprop_no_reset.sed \
		tests/xprop/run.sh > $(CHECKS)/xprop_bad.log 2>&1; then \
		echo "four-state simulation passed tests/cases/xprop_no_reset.sed"; exit 1; fi
	grep "^XPROP FAIL" $(CHECKS)/xprop_bad.log

# The bench's exact FAB_RESET_LOSS test with a synchroniser model whose
# captures are late by a cycle at random, over three seeds
metastability:
	tests/metastability/run.sh

metastability-bad:
	@mkdir -p $(CHECKS)
	@if METASTABILITY_BUILD=$(CHECKS)/metastability_bad SEEDS=1 CASE=tests/cases/metastability_read_pointer_cleared.sed \
		tests/metastability/run.sh > $(CHECKS)/metastability_bad.log 2>&1; then \
		echo "the synchroniser model run passed tests/cases/metastability_read_pointer_cleared.sed"; exit 1; fi
	grep "^BENCH FAIL FAB_RESET_LOSS" $(CHECKS)/metastability_bad.log

# register_served and register_cut with the same synchroniser model, and
# register_served seen to fail on a register file that waits only 4 cycles
# after a core reset
register-served:
	METASTABILITY_BUILD=$(CHECKS)/register_served TESTS="register_served register_cut" \
		tests/metastability/run.sh

register-served-bad:
	@mkdir -p $(CHECKS)
	@if METASTABILITY_BUILD=$(CHECKS)/register_served_bad SEEDS=1 TESTS=register_served \
		CASE=tests/cases/register_wait_short.sed \
		tests/metastability/run.sh > $(CHECKS)/register_served_bad.log 2>&1; then \
		echo "register_served passed tests/cases/register_wait_short.sed"; exit 1; fi
	grep "^BENCH FAIL" $(CHECKS)/register_served_bad.log

# Netlist simulation of both clock controllers, and a controller whose pulse
# gate is held open
occ:
	tests/occ/run.sh

occ-bad:
	@mkdir -p $(CHECKS)
	sed -f tests/cases/occ_gate_open.sed rtl/leduc_mrx_occ.sv > $(CHECKS)/occ_gate_open.sv
	@if cmp -s rtl/leduc_mrx_occ.sv $(CHECKS)/occ_gate_open.sv; then \
		echo "tests/cases/occ_gate_open.sed changes nothing"; exit 1; fi
	@if OCC_RTL=$(CHECKS)/occ_gate_open.sv tests/occ/run.sh > $(CHECKS)/occ_bad.log 2>&1; then \
		echo "clock controller simulation passed tests/cases/occ_gate_open.sed"; exit 1; fi
	grep "^FAIL: clock controller" $(CHECKS)/occ_bad.log

.PHONY: occ-protocol-bad occ-final occ-final-bad

# The tester protocol check, seen to fire on scan_clk held high across scan_en
occ-protocol-bad:
	@mkdir -p $(CHECKS)
	sed -f tests/cases/occ_scan_clk_high.sed tests/occ/occ_tb.sv > $(CHECKS)/occ_scan_clk_high.sv
	@if cmp -s tests/occ/occ_tb.sv $(CHECKS)/occ_scan_clk_high.sv; then \
		echo "tests/cases/occ_scan_clk_high.sed changes nothing"; exit 1; fi
	@if OCC_TB=$(CHECKS)/occ_scan_clk_high.sv OCC_BUILD=build/occ_protocol_bad tests/occ/run.sh \
		> $(CHECKS)/occ_protocol_bad.log 2>&1; then \
		echo "clock controller simulation passed tests/cases/occ_scan_clk_high.sed"; exit 1; fi
	grep -m 4 "^ERROR.*while scan_clk is high" $(CHECKS)/occ_protocol_bad.log

# Both controllers as the routed database has them, with its SDF at SS and
# FF, and the same run seen to fail with the core pulse gate held open. The
# two openroad sessions of the extraction run again only for a new database.
occ-final:
	RESULTS=$(RESULTS) tests/occ/final.sh

occ-final-bad:
	@mkdir -p $(CHECKS)
	@if RESULTS=$(RESULTS) OCC_BUILD=build/occ_final_bad CASE=tests/cases/occ_final_gate_open.sed \
		tests/occ/final.sh > $(CHECKS)/occ_final_bad.log 2>&1; then \
		echo "controllers of the routed database passed tests/cases/occ_final_gate_open.sed"; exit 1; fi
	grep -m 4 "^ERROR.*core: capture: " $(CHECKS)/occ_final_bad.log

# The rtl check on the length parser synthesised alone with the block's
# settings, the smallest case of its unexplained differences (rtl-2)
rtl-parser-case:
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/tests/rtlcheck/config.mk \
		WORK_HOME=$(CURDIR)/build/rtlcheck/case NUM_CORES=2 synth
	signoff run tests/rtlcheck/parser.toml --only rtl --out build/rtlcheck/case/signoff

.PHONY: rtl-parser-cosim rtl-parser-cosim-bad rtl-constant-case

# Random co-simulation of that netlist against the parser's RTL from reset,
# our own check in place of the rtl check on the parser, and the same run seen
# to fail on a netlist with one register loaded inverted
PARSER_CASE := build/rtlcheck/case
PARSER_NETLIST := $(PARSER_CASE)/results/asap7/parser/base/1_2_yosys.v

$(PARSER_NETLIST): rtl/leduc_mrx_pkg.sv rtl/leduc_mrx_length_parser.sv tests/rtlcheck/config.mk tests/rtlcheck/parser.sdc
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/tests/rtlcheck/config.mk \
		WORK_HOME=$(CURDIR)/$(PARSER_CASE) NUM_CORES=2 synth

rtl-parser-cosim: $(PARSER_NETLIST)
	NETLIST=$(PARSER_NETLIST) tests/rtlcheck/parser_cosim.sh

rtl-parser-cosim-bad: $(PARSER_NETLIST)
	@mkdir -p build/rtlcheck
	@if NETLIST=$(PARSER_NETLIST) COSIM_BUILD=build/rtlcheck/cosim_parser_bad SEEDS=1 CYCLES=200000 \
		CASE=tests/cases/parser_netlist_flop_flipped.sed tests/rtlcheck/parser_cosim.sh \
		> build/rtlcheck/cosim_parser_bad.log 2>&1; then \
		echo "parser co-simulation passed tests/cases/parser_netlist_flop_flipped.sed"; exit 1; fi
	grep -m 4 "^MISMATCH" build/rtlcheck/cosim_parser_bad.log
	grep "^PARSER COSIM FAIL" build/rtlcheck/cosim_parser_bad.log

# The constant entry case passes only if the rtl check reports its false difference at found and the co-simulation shows none.
CONSTANT_CASE := build/rtlcheck/constant_entry
CONSTANT_NETLIST := $(CONSTANT_CASE)/results/asap7/constant_entry/base/1_2_yosys.v

rtl-constant-case:
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/tests/rtlcheck/constant_entry.mk \
		WORK_HOME=$(CURDIR)/$(CONSTANT_CASE) NUM_CORES=2 synth
	signoff run tests/rtlcheck/constant_entry.toml --only rtl --out $(CONSTANT_CASE)/signoff \
		> $(CONSTANT_CASE)/signoff.log 2>&1 || true
	cat $(CONSTANT_CASE)/signoff.log
	tests/rtlcheck/constant_entry_sim.sh $(CONSTANT_NETLIST) $(CONSTANT_CASE)/sim > $(CONSTANT_CASE)/sim.log 2>&1 \
		|| { cat $(CONSTANT_CASE)/sim.log; exit 1; }
	cat $(CONSTANT_CASE)/sim.log
	grep -E "registers' next states differ from the RTL: (.*, )?found(,|$$)" $(CONSTANT_CASE)/signoff.log
	grep -E "^compared [1-9][0-9]* cycles, .* 0 mismatches$$" $(CONSTANT_CASE)/sim.log

# Everything from a clean checkout: the flow to GDS and the hand-off views,
# then the sign-off command (with --record, so runs/signoff.csv gets its
# figures) and our own checks on the final database side by side. Every check
# runs even when an earlier one fails, and the target fails at the end if any
# did. Hours of work, so outside CI. SIGNOFF_JOBS cores go to the sign-off
# command; the own checks take a few more.
#
# Detailed routing gives another database at another thread count, so the
# release's count is fixed here and overrides NUM_CORES. At 14 threads it
# peaked at 46 GB, so nothing else may run beside it on a 48 GB machine.
FINAL := $(RESULTS)/6_final.odb
SIGNOFF_OUT := build/signoff/leduc_mrx
SIGNOFF_JOBS ?= 10
RELEASE_CORES := 14
OWN_CHECKS := occ occ-bad occ-protocol-bad occ-final occ-final-bad xprop xprop-bad metastability metastability-bad register-served register-served-bad scan-shift scan-shift-bad \
	gates gates-bad \
	check-targets check-targets-bad check-crossings check-crossings-bad \
	clock-tree clock-tree-bad check-floorplan check-floorplan-bad views-check views-check-bad \
	rtl-parser-cosim rtl-parser-cosim-bad

.PHONY: signoff
signoff:
	rm -rf $(BUILD) build/views build/scripts $(SIGNOFF_OUT)
	$(MAKE) views NUM_CORES=$(RELEASE_CORES)
	@mkdir -p build/signoff
	status=0; \
	signoff run signoff/leduc_mrx.toml --record -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) \
		> build/signoff/leduc_mrx.log 2>&1 & pid=$$!; \
	$(MAKE) -k $(OWN_CHECKS) CHECK_DB=$(FINAL) SPEF=$(RESULTS)/6_final_WC.spef \
		> build/signoff/own_checks.log 2>&1 || status=1; \
	wait $$pid || status=1; \
	cat build/signoff/own_checks.log build/signoff/leduc_mrx.log; \
	exit $$status
