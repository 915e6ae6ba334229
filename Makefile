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
HOLD_MARGIN ?= 15
CTS_CLUSTER_SIZE ?= 24
CTS_CLUSTER_DIAMETER ?= 60
CTS_BALANCE ?= 1
GRT_ADJUSTMENT ?= 0.25
GRT_REPAIR_TNS ?= 5
DRT_END_ITER ?= 64
ROUTE_FROM ?= 9_global_route
FINAL_FROM ?= 10_route
ECO_HOLD_MARGIN ?= 5
ECO_SPEF_DIR ?= $(CURDIR)/build/signoff/evq/parasitics
GPL_TIMING_DRIVEN ?= 1
DESIGN_JSON ?= design.json
SCAN_STITCH_TCL ?=

SDC_FUNC := constraints/func.sdc constraints/interface.sdc
SDC_SHIFT := constraints/shift.sdc constraints/interface.sdc
PIN_ORDER := flow/pins/south.order

export GPL_TIMING_DRIVEN PLATFORM_DIR FLOW_DIR TOP UTILIZATION PLACE_DENSITY MAX_UTILIZATION REPAIR_HOLD REPAIR_TNS HOLD_MARGIN CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BALANCE GRT_ADJUSTMENT GRT_REPAIR_TNS ROUTE_FROM FINAL_FROM ECO_HOLD_MARGIN ECO_SPEF_DIR DRT_END_ITER SCAN_STITCH_TCL
export SDC_FUNC SDC_SHIFT PIN_ORDER
export CLOCK_PERIOD_PS
export OMP_NUM_THREADS := $(THREADS)

OPENROAD := openroad -threads $(THREADS) -no_init -exit

# one openroad stage: its log under build/flow/logs, the tail of it on failure
define run
@mkdir -p $(LOGS) $(REPORTS)
$(OPENROAD) $(2) > $(LOGS)/$(1).log 2>&1 || { tail -40 $(LOGS)/$(1).log; echo "stage $(1) failed, see $(LOGS)/$(1).log"; exit 1; }
@grep -E '^(floorplan|pdn|global_place|place|scan|cts|route|eco|final|checks):' $(LOGS)/$(1).log || true
endef

RTL := $(wildcard rtl/*.sv rtl/*/*.sv)
SETUP := flow/setup.tcl

.PHONY: model platform synth scan floorplan pdn global_place place stitch cts global_route repair route eco final signoff ci-flow
.PHONY: check-targets check-targets-bad check-layers check-layers-bad scan-shift scan-shift-bad reset-x reset-x-bad flow-bad clean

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
stitch: $(FLOW_DIR)/7_stitch.odb
cts: $(FLOW_DIR)/8_cts.odb
global_route: $(FLOW_DIR)/9_global_route.odb
repair: $(FLOW_DIR)/9_repair.odb
route: $(FLOW_DIR)/10_route.odb
eco: $(FLOW_DIR)/10_eco.odb
final: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.gds $(REPORTS)/final.png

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

$(FLOW_DIR)/7_stitch.odb: $(FLOW_DIR)/6_place.odb flow/stitch.tcl $(SETUP)
	$(call run,7_stitch,flow/stitch.tcl)

$(FLOW_DIR)/8_cts.odb: $(FLOW_DIR)/7_stitch.odb flow/cts.tcl flow/balance.tcl $(SDC_FUNC) $(SETUP)
	$(call run,8_cts,flow/cts.tcl)

$(FLOW_DIR)/9_global_route.odb: $(FLOW_DIR)/8_cts.odb flow/global_route.tcl $(SDC_FUNC) $(SETUP)
	$(call run,9_global_route,flow/global_route.tcl)

$(FLOW_DIR)/9_repair.odb: $(FLOW_DIR)/9_global_route.odb flow/repair.tcl $(SDC_FUNC) $(SETUP)
	$(call run,9_repair,flow/repair.tcl)

$(FLOW_DIR)/10_route.odb: $(FLOW_DIR)/$(ROUTE_FROM).odb flow/route.tcl $(SETUP)
	$(call run,10_route,flow/route.tcl)

$(FLOW_DIR)/10_eco.odb: $(FLOW_DIR)/10_route.odb flow/eco.tcl $(SDC_FUNC) $(SETUP)
	$(call run,10_eco,flow/eco.tcl)

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/$(FINAL_FROM).odb flow/final.tcl $(SDC_FUNC) $(SETUP)
	$(call run,11_final,flow/final.tcl)

# the layer map reads its LEFs relative to the DEF's folder
$(FLOW_DIR)/klayout.lyt: $(PLATFORM_DIR)/DERIVED
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $@ \
	  --reference-dir $(FLOW_DIR) --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
	sed -i -e 's#<produce-placement-blockages>true#<produce-placement-blockages>false#' \
	  -e 's#<produce-regions>true#<produce-regions>false#' $@

# the kit has no layout for its SRAM abstracts, so they stream as empty cells
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb $(FLOW_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fake(ram|regfile)_.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(FLOW_DIR)/final.def \
	  -rd in_files="$$(echo $(PLATFORM_DIR)/gds/*.gds)" -rd seal_file= -rd layer_map= \
	  -rd out_file=$@ -rd tech_file=$(FLOW_DIR)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/12_gds.log 2>&1 \
	  || { tail -20 $(LOGS)/12_gds.log; exit 1; }
	@grep -E 'ERROR|WARNING' $(LOGS)/12_gds.log || true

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
check-targets-bad: $(CHECK_ODB) $(FLOORPLAN_ODB)
	WORK_DIR=$(FLOW_DIR) tests/cases/check_targets_bad/run $(CHECK_ODB)

# layout picture of the routing layers
$(REPORTS)/final.png: $(FLOW_DIR)/final.gds flow/gds_picture.py
	klayout -zz -r flow/gds_picture.py -rd gds=$(FLOW_DIR)/final.gds -rd out=$@

# nothing above M7 in the streamed layout
check-layers: $(FLOW_DIR)/final.gds
	@mkdir -p $(REPORTS)
	klayout -zz -r scripts/check_layers.py -rd gds=$(FLOW_DIR)/final.gds | tee $(REPORTS)/check_layers.txt

check-layers-bad: $(PLATFORM_DIR)/DERIVED
	tests/cases/check_layers_bad/run

# global placement must stop on an unmatched name, an unconstrained endpoint, overlapping macros and an open supply pin
flow-bad: $(FLOW_DIR)/4_pdn.odb
	tests/cases/flow_bad/run $(FLOW_DIR)

# scan shift and four-state reset simulations of a gate netlist
GATE_NETLIST ?= $(FLOW_DIR)/final.v
scan-shift:
	python3 scripts/scan_shift/scan_shift.py $(GATE_NETLIST) $(REPORTS)/scan_chains.txt
scan-shift-bad:
	tests/cases/scan_shift_bad/run $(GATE_NETLIST) $(REPORTS)/scan_chains.txt
reset-x:
	python3 scripts/reset_x/reset_x.py $(GATE_NETLIST)
reset-x-bad:
	tests/cases/reset_x_bad/run $(GATE_NETLIST)

# the whole sign-off from the sources: the command, then the project's own checks, each run whatever the other
# gives
signoff: final
	@status=0; signoff run signoff/evq.toml || status=1; scripts/own_checks || status=1; exit $$status

clean:
	rm -rf build/flow build/platform
