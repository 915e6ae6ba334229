SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

KIT_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
PLATFORM_DIR := $(CURDIR)/build/platform/asap7
FLOW_DIR := $(CURDIR)/build/flow
LOGS := $(FLOW_DIR)/logs
REPORTS := $(FLOW_DIR)/reports

THREADS := 4
TOP := evq
LANES ?=
CLOCK_PERIOD_PS := 1176
UTILIZATION ?= 0.52
PLACE_DENSITY ?= 0.62
MAX_UTILIZATION ?= 75
REPAIR_HOLD ?= 1
REPAIR_TNS ?= 20
GPL_TIMING_DRIVEN ?= 1
DESIGN_JSON ?= design.json
SCAN_STITCH_TCL ?=

SDC_FUNC := constraints/func.sdc constraints/interface.sdc
SDC_SHIFT := constraints/shift.sdc constraints/interface.sdc
PIN_ORDER := flow/pins/south.order

export GPL_TIMING_DRIVEN PLATFORM_DIR FLOW_DIR TOP UTILIZATION PLACE_DENSITY MAX_UTILIZATION REPAIR_HOLD REPAIR_TNS SCAN_STITCH_TCL
export SDC_FUNC SDC_SHIFT PIN_ORDER
export CLOCK_PERIOD_PS
export OMP_NUM_THREADS := $(THREADS)

OPENROAD := openroad -threads $(THREADS) -no_init -exit

# one openroad stage: its log under build/flow/logs, the tail of it on failure
define run
@mkdir -p $(LOGS) $(REPORTS)
$(OPENROAD) $(2) > $(LOGS)/$(1).log 2>&1 || { tail -40 $(LOGS)/$(1).log; echo "stage $(1) failed, see $(LOGS)/$(1).log"; exit 1; }
@grep -E '^(floorplan|pdn|global_place|place|scan|checks):' $(LOGS)/$(1).log || true
endef

RTL := $(wildcard rtl/*.sv rtl/*/*.sv)
SETUP := flow/setup.tcl

.PHONY: model platform synth scan floorplan pdn global_place place ci-flow check-targets check-targets-bad flow-bad clean

# protocol models, outside CI
model:
	$(MAKE) -C model check counterexample

platform: $(PLATFORM_DIR)/DERIVED
synth: $(FLOW_DIR)/synth.v
scan: $(FLOW_DIR)/2_scan.odb
floorplan: $(FLOW_DIR)/3_floorplan.odb
pdn: $(FLOW_DIR)/4_pdn.odb
global_place: $(FLOW_DIR)/5_global_place.odb
place: $(FLOW_DIR)/6_place.odb $(REPORTS)/place_cells.txt $(REPORTS)/place.png

ci-flow:
	$(MAKE) global_place GPL_TIMING_DRIVEN=0

$(PLATFORM_DIR)/DERIVED: flow/derive_stack.tcl
	tclsh flow/derive_stack.tcl $(KIT_PLATFORM) $(PLATFORM_DIR)

# synthesis reads the sources that design.json lists, less the SRAM simulation models
$(FLOW_DIR)/synth_files.txt: $(DESIGN_JSON)
	@mkdir -p $(FLOW_DIR)
	python3 -c 'import json, re, sys; \
	design = json.load(open("$(DESIGN_JSON)")); \
	macros = re.compile(r"^\s*module\s+(fakeram_256x64|fakeregfile_128x64)\b", re.M); \
	files = [name for name in design["files"] if not macros.search(open(name).read())]; \
	assert design["top"] == "$(TOP)", "$(DESIGN_JSON) names another top"; \
	open(sys.argv[1], "w").write("\n".join(files) + "\n")' $@

$(FLOW_DIR)/synth.v: $(PLATFORM_DIR)/DERIVED $(FLOW_DIR)/synth_files.txt flow/synth.tcl flow/abc_speed.script flow/cell_count.py $(RTL)
	@mkdir -p $(LOGS) $(REPORTS)
	SYNTH_FILES=$(FLOW_DIR)/synth_files.txt SLANG_ARGS="$(if $(LANES),-G LANES=$(LANES))" \
	  yosys -q -l $(LOGS)/1_synth.log -c flow/synth.tcl
	python3 flow/cell_count.py $@ --output $(REPORTS)/synth_cells.txt --max-slvt-pct 28

$(FLOW_DIR)/2_scan.odb: $(FLOW_DIR)/synth.v flow/scan.tcl $(SETUP)
	$(call run,2_scan,flow/scan.tcl)

$(FLOW_DIR)/3_floorplan.odb: $(FLOW_DIR)/2_scan.odb flow/floorplan.tcl $(PIN_ORDER) $(SETUP)
	$(call run,3_floorplan,flow/floorplan.tcl)

$(FLOW_DIR)/4_pdn.odb: $(FLOW_DIR)/3_floorplan.odb flow/pdn.tcl $(SETUP)
	$(call run,4_pdn,flow/pdn.tcl)

$(FLOW_DIR)/5_global_place.odb: $(FLOW_DIR)/4_pdn.odb flow/global_place.tcl $(SDC_FUNC) $(SETUP)
	$(call run,5_global_place,flow/global_place.tcl)

$(FLOW_DIR)/6_place.odb: $(FLOW_DIR)/5_global_place.odb flow/place.tcl $(SDC_FUNC) $(SETUP)
	$(call run,6_place,flow/place.tcl)

$(REPORTS)/place_cells.txt: $(FLOW_DIR)/6_place.odb flow/cell_count.py
	python3 flow/cell_count.py $(FLOW_DIR)/6_place.v --output $@

$(REPORTS)/place.png: $(FLOW_DIR)/6_place.odb flow/picture.py
	klayout -zz -r flow/picture.py -rd boxes=$(REPORTS)/place_shapes.txt -rd out=$@

# floorplan and scan targets, on the placed design or the latest placement
CHECK_ODB ?= $(FLOW_DIR)/5_global_place.odb
FLOORPLAN_ODB ?= $(FLOW_DIR)/3_floorplan.odb
SCAN_CHAINS ?= 0
export CHECK_ODB FLOORPLAN_ODB SCAN_CHAINS
check-targets: $(CHECK_ODB) $(FLOORPLAN_ODB)
	$(call run,check_targets,scripts/check_targets.tcl)

# the check must reject a floorplan that breaks the targets
check-targets-bad: $(CHECK_ODB)
	tests/cases/check_targets_bad/run $(CHECK_ODB)

# global placement must stop on an unmatched name, an unconstrained endpoint, overlapping macros and an open supply pin
flow-bad: $(FLOW_DIR)/4_pdn.odb
	tests/cases/flow_bad/run $(FLOW_DIR)

clean:
	rm -rf build/flow build/platform
