# LEDUC-MRX build

NUM_CORES ?= 8
BUILD := build/flow
RESULTS := $(BUILD)/results/asap7/leduc_mrx/base
LOGS := $(BUILD)/logs/asap7/leduc_mrx/base
PLACED := $(RESULTS)/3_place.odb

# The platform overwrites DONT_USE_CELLS, so the flow gets it on its command
# line: the stock list without SDF*, so that repair can size the scan flops,
# and DFFHQx4 and DFFLQx4, which have no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*

FLOW := $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(BUILD) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)"

export TMPDIR := /tmp

.PHONY: synth floorplan place cts route final flow-% model bench early \
	check-floorplan check-floorplan-bad picture ci clean

# Flow stages. The flow reads the constraints once, after synthesis, and
# OpenSTA only warns about a name that matches nothing, so its log is searched.
synth floorplan place cts route:
	$(FLOW) $@
	@if grep -E "STA-[0-9]+\] ((pin|port|instance|net|clock|cell|lib cell) '.*' not found|no valid objects)" $(LOGS)/1_synth.log; then \
		echo "a constraint matches nothing"; exit 1; fi

final:
	$(FLOW) finish

# Any other ORFS target, such as flow-gui_place or flow-clean_place
flow-%:
	$(FLOW) $*

# Murphi models, outside CI
model:
	model/run.sh

# Sign-off groups that need only the sources; mutants since the bench passes on the RTL
bench:
	signoff run signoff/leduc_mrx.toml --only lock,design,bench,mutants --out build/signoff/leduc_mrx.sources

# Constraints and taps on the placed database
early: $(PLACED)
	signoff run signoff/leduc_mrx.toml --early $(PLACED) --out build/signoff/leduc_mrx.early

$(PLACED):
	$(FLOW) place

# Floorplan and scan targets on the placed database, and the same check seen
# to fail on a placement that breaks them
check-floorplan: $(PLACED)
	PLACED=$(PLACED) openroad -no_init -exit scripts/check_floorplan.tcl

check-floorplan-bad: $(PLACED)
	@if PLACED=$(PLACED) CASE=tests/cases/floorplan_bad.tcl openroad -no_init -exit scripts/check_floorplan.tcl \
		> $(BUILD)/check_floorplan_bad.log 2>&1; then \
		echo "check_floorplan passed tests/cases/floorplan_bad.tcl"; exit 1; fi
	grep FAIL $(BUILD)/check_floorplan_bad.log

# Picture of the placed design
picture: $(PLACED)
	ODB=$(PLACED) OUT=$(BUILD)/placed.boxes openroad -no_init -exit scripts/dump_placement.tcl
	python3 scripts/placement_picture.py $(BUILD)/placed.boxes $(BUILD)/placed.png

ci: bench place early check-floorplan check-floorplan-bad

clean:
	rm -rf $(BUILD)
