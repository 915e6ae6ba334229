SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

KIT_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
PLATFORM_DIR := $(CURDIR)/build/platform/asap7
FLOW_DIR := $(CURDIR)/build/flow
LOGS := $(FLOW_DIR)/logs
REPORTS := $(FLOW_DIR)/reports
KEYS := $(FLOW_DIR)/keys

THREADS := 8
TOP := evq
LANES ?=
CLOCK_PERIOD_PS := 1176
UTILIZATION ?= 0.52
# the outline of the RTL freeze (the specification's floorplan); empty sizes the die from UTILIZATION
DIE_OUTLINE ?= 269.136 168.210
PLACE_DENSITY ?= 0.62
MAX_UTILIZATION ?= 75
REPAIR_HOLD ?= 1
REPAIR_TNS ?= 20
HOLD_MARGIN ?= 15
CTS_CLUSTER_SIZE ?= 24
CTS_CLUSTER_DIAMETER ?= 60
CTS_BALANCE ?= 1
CTS_BALANCE_RADIUS ?= 30
CTS_TAP_LOADS ?= 20
CTS_GATE_FANOUT ?= 12
CTS_REPAIR_ITERATIONS ?= 300
CTS_REPAIR_TNS ?= 1
CTS_GATE_SPAN ?= 20
GRT_ADJUSTMENT ?= 0.25
WIRE_RC_FACTOR ?= 1.25
LAYER_RC_FACTOR ?= 1.1
GRT_REPAIR_TNS ?= 1
GRT_REPAIR_ITERATIONS ?= 300
# run 17 (port buffers and tie cells ahead of repair) ended its second round at -20.1 ps and its last global
# route at -57.3 ps; a third round repaired those routes to -8.6 ps with no loss in the route after it (run 18)
GRT_REPAIR_ROUNDS ?= 3
GRT_SLEW_MARGIN ?= 10
DRT_END_ITER ?= 64
ROUTE_FROM ?= 9_repair
VT_FROM ?= 10_route
VT_SETUP_MARGIN ?= 3
VT_HOLD_FLOOR ?= 3
VT_PASSES ?= 6
VT_SKEW_TRIALS ?= 40
VT_HOLD_TRIALS ?= 60
# the specification's clock slew limit at TT, applied at SS by the VT stage
VT_CLOCK_SLEW_PS ?= 60
# the routed database with threshold-voltage swaps only, no new route: run 15 signed off at -4.6 ps from the
# routed one, and an ECO round that routed every net again read -81.3 ps (run 16)
FINAL_FROM ?= 10_vt
ECO_HOLD_MARGIN ?= 5
ECO_SLEW_MARGIN ?= 10
ECO3_HOLD_MARGIN ?= 25
ECO3_SLEW_MARGIN ?= 25
ECO3_SETUP_REPAIR ?= 0
ECO3_HOLD_ALLOW_SETUP ?= 0
ECO_SETUP_MARGIN ?= 5
ECO_REPAIR_ITERATIONS ?= 3000
ECO_REPAIR_TNS ?= 5
ECO_ROUTE ?= full
FLOP_VT_LIMIT ?= 0
CTS_MACRO_LEAD_PS ?= 60
CTS_MACRO_LEAD_PATTERN ?= *u_pending.u_sram
GPL_TIMING_DRIVEN ?= 1
DESIGN_JSON ?= design.json
SCAN_STITCH_TCL ?=

SDC_FUNC := constraints/func.sdc constraints/interface.sdc
SDC_SHIFT := constraints/shift.sdc constraints/interface.sdc
PIN_ORDER := flow/pins/south.order

export THREADS LANES GPL_TIMING_DRIVEN PLATFORM_DIR FLOW_DIR TOP UTILIZATION DIE_OUTLINE PLACE_DENSITY MAX_UTILIZATION REPAIR_HOLD REPAIR_TNS HOLD_MARGIN CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BALANCE CTS_BALANCE_RADIUS CTS_TAP_LOADS CTS_GATE_FANOUT CTS_GATE_SPAN CTS_REPAIR_ITERATIONS CTS_REPAIR_TNS GRT_ADJUSTMENT WIRE_RC_FACTOR LAYER_RC_FACTOR GRT_REPAIR_TNS GRT_REPAIR_ITERATIONS GRT_REPAIR_ROUNDS GRT_SLEW_MARGIN ROUTE_FROM VT_FROM VT_SETUP_MARGIN VT_HOLD_FLOOR VT_PASSES VT_SKEW_TRIALS VT_HOLD_TRIALS VT_CLOCK_SLEW_PS FINAL_FROM ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO3_HOLD_MARGIN ECO3_SLEW_MARGIN ECO3_SETUP_REPAIR ECO3_HOLD_ALLOW_SETUP ECO_SETUP_MARGIN ECO_REPAIR_ITERATIONS ECO_REPAIR_TNS ECO_ROUTE DRT_END_ITER SCAN_STITCH_TCL FLOP_VT_LIMIT CTS_MACRO_LEAD_PS CTS_MACRO_LEAD_PATTERN
export SDC_FUNC SDC_SHIFT PIN_ORDER
export CLOCK_PERIOD_PS
export OMP_NUM_THREADS := $(THREADS)

OPENROAD := openroad -threads $(THREADS) -no_init -exit

# one openroad stage: its log under build/flow/logs, the tail of it on failure
define run
@mkdir -p $(LOGS) $(REPORTS)
$(OPENROAD) $(2) > $(LOGS)/$(1).log 2>&1 || { tail -40 $(LOGS)/$(1).log; echo "stage $(1) failed, see $(LOGS)/$(1).log"; exit 1; }
@grep -E '^(floorplan|pdn|global_place|place|scan|cts|route|vt|eco|final|checks):' $(LOGS)/$(1).log || true
endef

# a stage's key covers the keys before it, the content of its files and the values of its settings
key = @python3 flow/stage_key.py $@ --output $(1) --after $(filter %.key,$^) --files $(2) --settings $(3) $(4)

# synthesis reads the design's own sources from design.json, whose bench settings do not enter its key
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

.PHONY: model platform synth scan floorplan pdn global_place place stitch cts global_route repair route vt eco eco2 eco3 final signoff ci-flow
.PHONY: check-targets check-targets-bad check-layers check-layers-bad scan-shift scan-shift-bad reset-x reset-x-bad ready-rule-bad stale-flag-bad flow-bad clean FORCE

# protocol models, outside CI
model:
	$(MAKE) -C model check counterexample

platform: $(PLATFORM_DIR)/DERIVED
synth: $(FLOW_DIR)/synth.v
scan: $(FLOW_DIR)/2_scan.odb
floorplan: $(FLOW_DIR)/3_floorplan.odb
pdn: $(FLOW_DIR)/4_pdn.odb
global_place: $(FLOW_DIR)/5_global_place.odb
place: $(FLOW_DIR)/6_place.odb $(REPORTS)/place_cells.txt $(REPORTS)/place.png $(REPORTS)/place_units.png
stitch: $(FLOW_DIR)/7_stitch.odb
cts: $(FLOW_DIR)/8_cts.odb
global_route: $(FLOW_DIR)/9_global_route.odb
repair: $(FLOW_DIR)/9_repair.odb
route: $(FLOW_DIR)/10_route.odb
vt: $(FLOW_DIR)/10_vt.odb
eco: $(FLOW_DIR)/10_eco.odb
eco2: $(FLOW_DIR)/10_eco2.odb
eco3: $(FLOW_DIR)/10_eco3.odb
final: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.gds $(REPORTS)/final.png $(REPORTS)/final_units.png $(REPORTS)/clock.txt

ci-flow:
	$(MAKE) global_place GPL_TIMING_DRIVEN=0

# key recipes are marked + so that make -n, -q and -t also bring the keys up to date and judge each stage on them
$(KEYS)/platform.key: FORCE
	+$(call key,$(PLATFORM_DIR)/DERIVED,flow/derive_stack.tcl,,--tree $(KIT_PLATFORM))

$(PLATFORM_DIR)/DERIVED: $(KEYS)/platform.key
	tclsh flow/derive_stack.tcl $(KIT_PLATFORM) $(PLATFORM_DIR)

# synthesis reads the sources that design.json lists, less the SRAM simulation models
$(KEYS)/synth.key: $(KEYS)/platform.key FORCE
	+$(call key,$(FLOW_DIR)/synth.v,$(RTL) flow/synth.tcl flow/abc_speed.script flow/cell_count.py,TOP CLOCK_PERIOD_PS LANES)

$(FLOW_DIR)/synth.v: $(KEYS)/synth.key | $(PLATFORM_DIR)/DERIVED
	@mkdir -p $(LOGS) $(REPORTS)
	python3 -c 'import json, re, sys; \
	design = json.load(open("$(DESIGN_JSON)")); \
	macros = re.compile(r"^\s*module\s+(fakeram_256x64|fakeregfile_128x64)\b", re.M); \
	files = [name for name in design["files"] if not macros.search(open(name).read())]; \
	assert design["top"] == "$(TOP)", "$(DESIGN_JSON) names another top"; \
	open(sys.argv[1], "w").write("\n".join(files) + "\n")' $(FLOW_DIR)/synth_files.txt
	SYNTH_FILES=$(FLOW_DIR)/synth_files.txt SLANG_ARGS="$(if $(LANES),-G LANES=$(LANES))" \
	  yosys -q -l $(LOGS)/1_synth.log -c flow/synth.tcl
	python3 flow/cell_count.py $@ --output $(REPORTS)/synth_cells.txt --max-slvt-pct 28

# keys of the openroad stages, which take in flow/setup.tcl and balance.tcl from the scripts that source them
$(KEYS)/2_scan.key: $(KEYS)/synth.key FORCE
	+$(call key,$(FLOW_DIR)/2_scan.odb,flow/scan.tcl,TOP THREADS)

$(KEYS)/3_floorplan.key: $(KEYS)/2_scan.key FORCE
	+$(call key,$(FLOW_DIR)/3_floorplan.odb,flow/floorplan.tcl $(PIN_ORDER),UTILIZATION DIE_OUTLINE THREADS)

$(KEYS)/4_pdn.key: $(KEYS)/3_floorplan.key FORCE
	+$(call key,$(FLOW_DIR)/4_pdn.odb,flow/pdn.tcl,THREADS)

$(KEYS)/5_global_place.key: $(KEYS)/4_pdn.key FORCE
	+$(call key,$(FLOW_DIR)/5_global_place.odb,flow/global_place.tcl $(SDC_FUNC) $(SCAN_STITCH_TCL),GPL_TIMING_DRIVEN PLACE_DENSITY WIRE_RC_FACTOR LAYER_RC_FACTOR THREADS)

$(KEYS)/6_place.key: $(KEYS)/5_global_place.key FORCE
	+$(call key,$(FLOW_DIR)/6_place.odb,flow/place.tcl $(SDC_FUNC),FLOP_VT_LIMIT REPAIR_TNS REPAIR_HOLD MAX_UTILIZATION WIRE_RC_FACTOR LAYER_RC_FACTOR THREADS)

$(KEYS)/7_stitch.key: $(KEYS)/6_place.key FORCE
	+$(call key,$(FLOW_DIR)/7_stitch.odb,flow/stitch.tcl,THREADS)

$(KEYS)/8_cts_tree.key: $(KEYS)/7_stitch.key FORCE
	+$(call key,$(FLOW_DIR)/8_cts_tree.odb,flow/cts.tcl $(SDC_FUNC),CTS_MACRO_LEAD_PS CTS_MACRO_LEAD_PATTERN CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BALANCE CTS_BALANCE_RADIUS CTS_TAP_LOADS CTS_GATE_FANOUT CTS_GATE_SPAN \
	  WIRE_RC_FACTOR LAYER_RC_FACTOR THREADS)

$(KEYS)/8_cts.key: $(KEYS)/8_cts_tree.key FORCE
	+$(call key,$(FLOW_DIR)/8_cts.odb,flow/cts_repair.tcl $(SDC_FUNC),FLOP_VT_LIMIT CTS_REPAIR_TNS CTS_REPAIR_ITERATIONS HOLD_MARGIN MAX_UTILIZATION WIRE_RC_FACTOR LAYER_RC_FACTOR THREADS)

$(KEYS)/9_global_route.key: $(KEYS)/8_cts.key FORCE
	+$(call key,$(FLOW_DIR)/9_global_route.odb,flow/global_route.tcl $(SDC_FUNC),GRT_ADJUSTMENT WIRE_RC_FACTOR LAYER_RC_FACTOR THREADS)

$(KEYS)/9_repair.key: $(KEYS)/9_global_route.key FORCE
	+$(call key,$(FLOW_DIR)/9_repair.odb,flow/repair.tcl $(SDC_FUNC),FLOP_VT_LIMIT GRT_ADJUSTMENT GRT_REPAIR_TNS GRT_REPAIR_ITERATIONS GRT_REPAIR_ROUNDS GRT_SLEW_MARGIN HOLD_MARGIN MAX_UTILIZATION WIRE_RC_FACTOR LAYER_RC_FACTOR THREADS)

$(KEYS)/10_route.key: $(KEYS)/$(ROUTE_FROM).key FORCE
	+$(call key,$(FLOW_DIR)/10_route.odb,flow/route.tcl,DRT_END_ITER THREADS)

$(KEYS)/10_vt.key: $(KEYS)/$(VT_FROM).key FORCE
	+$(call key,$(FLOW_DIR)/10_vt.odb,flow/vt_eco.tcl flow/extract.tcl $(SDC_FUNC),VT_FROM VT_SETUP_MARGIN VT_HOLD_FLOOR VT_PASSES VT_SKEW_TRIALS VT_HOLD_TRIALS VT_CLOCK_SLEW_PS THREADS)

$(KEYS)/10_eco.key: $(KEYS)/10_route.key FORCE
	+$(call key,$(FLOW_DIR)/10_eco.odb,flow/eco.tcl flow/extract.tcl $(SDC_FUNC),FLOP_VT_LIMIT GRT_ADJUSTMENT CTS_CLUSTER_SIZE ECO_SETUP_MARGIN ECO_REPAIR_ITERATIONS ECO_REPAIR_TNS ECO_ROUTE ECO_HOLD_MARGIN ECO_SLEW_MARGIN MAX_UTILIZATION DRT_END_ITER WIRE_RC_FACTOR LAYER_RC_FACTOR THREADS)

$(KEYS)/10_eco2.key: $(KEYS)/10_eco.key FORCE
	+$(call key,$(FLOW_DIR)/10_eco2.odb,flow/eco.tcl flow/extract.tcl $(SDC_FUNC),FLOP_VT_LIMIT GRT_ADJUSTMENT CTS_CLUSTER_SIZE ECO_SETUP_MARGIN ECO_REPAIR_ITERATIONS ECO_REPAIR_TNS ECO_ROUTE ECO_HOLD_MARGIN ECO_SLEW_MARGIN MAX_UTILIZATION DRT_END_ITER WIRE_RC_FACTOR LAYER_RC_FACTOR THREADS)

$(KEYS)/10_eco3.key: $(KEYS)/10_eco2.key FORCE
	+$(call key,$(FLOW_DIR)/10_eco3.odb,flow/eco.tcl flow/extract.tcl $(SDC_FUNC),FLOP_VT_LIMIT GRT_ADJUSTMENT CTS_CLUSTER_SIZE ECO_SETUP_MARGIN ECO_REPAIR_ITERATIONS ECO_REPAIR_TNS ECO_ROUTE ECO3_HOLD_MARGIN ECO3_SLEW_MARGIN ECO3_SETUP_REPAIR ECO3_HOLD_ALLOW_SETUP MAX_UTILIZATION DRT_END_ITER WIRE_RC_FACTOR LAYER_RC_FACTOR THREADS)

$(KEYS)/final.key: $(KEYS)/$(FINAL_FROM).key FORCE
	+$(call key,$(FLOW_DIR)/final.odb,flow/final.tcl $(SDC_FUNC),THREADS)

$(FLOW_DIR)/2_scan.odb: $(KEYS)/2_scan.key | $(FLOW_DIR)/synth.v
	$(call run,2_scan,flow/scan.tcl)

$(FLOW_DIR)/3_floorplan.odb: $(KEYS)/3_floorplan.key | $(FLOW_DIR)/2_scan.odb
	$(call run,3_floorplan,flow/floorplan.tcl)

$(FLOW_DIR)/4_pdn.odb: $(KEYS)/4_pdn.key | $(FLOW_DIR)/3_floorplan.odb
	$(call run,4_pdn,flow/pdn.tcl)

$(FLOW_DIR)/5_global_place.odb: $(KEYS)/5_global_place.key | $(FLOW_DIR)/4_pdn.odb
	$(call run,5_global_place,flow/global_place.tcl)

$(FLOW_DIR)/6_place.odb: $(KEYS)/6_place.key | $(FLOW_DIR)/5_global_place.odb
	$(call run,6_place,flow/place.tcl)

$(FLOW_DIR)/7_stitch.odb: $(KEYS)/7_stitch.key | $(FLOW_DIR)/6_place.odb
	$(call run,7_stitch,flow/stitch.tcl)

$(REPORTS)/scan_chains.txt: $(FLOW_DIR)/7_stitch.odb
	@test -f $@ || { echo "$@ missing after the stitch stage"; exit 1; }

$(FLOW_DIR)/8_cts_tree.odb: $(KEYS)/8_cts_tree.key | $(FLOW_DIR)/7_stitch.odb
	$(call run,8_cts_tree,flow/cts.tcl)

$(FLOW_DIR)/8_cts.odb: $(KEYS)/8_cts.key | $(FLOW_DIR)/8_cts_tree.odb
	$(call run,8_cts,flow/cts_repair.tcl)

$(FLOW_DIR)/9_global_route.odb: $(KEYS)/9_global_route.key | $(FLOW_DIR)/8_cts.odb
	$(call run,9_global_route,flow/global_route.tcl)

$(FLOW_DIR)/9_repair.odb: $(KEYS)/9_repair.key | $(FLOW_DIR)/9_global_route.odb
	$(call run,9_repair,flow/repair.tcl)

$(FLOW_DIR)/10_route.odb: $(KEYS)/10_route.key | $(FLOW_DIR)/$(ROUTE_FROM).odb
	$(call run,10_route,flow/route.tcl)

# threshold-voltage swaps on the routed database, which move no pin and keep every wire
$(FLOW_DIR)/10_vt.odb: $(KEYS)/10_vt.key | $(FLOW_DIR)/$(VT_FROM).odb
	$(call run,10_vt,flow/vt_eco.tcl)

$(FLOW_DIR)/10_eco.odb: $(KEYS)/10_eco.key | $(FLOW_DIR)/10_route.odb
	$(call run,10_eco,flow/eco.tcl)

# a second round on the first round's routed and extracted layout; the round's settings are private, so that
# the rounds before it, built as its prerequisites, keep their own
$(FLOW_DIR)/10_eco2.odb: private export ECO_FROM := 10_eco
$(FLOW_DIR)/10_eco2.odb: private export ECO_TO := 10_eco2
$(FLOW_DIR)/10_eco2.odb: $(KEYS)/10_eco2.key | $(FLOW_DIR)/10_eco.odb
	$(call run,10_eco2,flow/eco.tcl)

# a third round on the second one's layout, with margins for what the new route moves: hold at 5 ps came back
# at -18.2 ps and slew at 10% left 39 pins over in the second round. Its setup repair is left out, since it went
# from -148.1 to -153.9 ps in its own view over 1,500 moves, and its hold repair keeps setup, since hold buffers
# that were free to cost setup took it to -189.9 ps (run 9). The round met hold and lost setup to the new route
# (run 10), so it is built only with FINAL_FROM=10_eco3
$(FLOW_DIR)/10_eco3.odb: private export ECO_FROM := 10_eco2
$(FLOW_DIR)/10_eco3.odb: private export ECO_TO := 10_eco3
$(FLOW_DIR)/10_eco3.odb: private export ECO_HOLD_MARGIN := $(ECO3_HOLD_MARGIN)
$(FLOW_DIR)/10_eco3.odb: private export ECO_SLEW_MARGIN := $(ECO3_SLEW_MARGIN)
$(FLOW_DIR)/10_eco3.odb: private export ECO_SETUP_REPAIR := $(ECO3_SETUP_REPAIR)
$(FLOW_DIR)/10_eco3.odb: private export ECO_HOLD_ALLOW_SETUP := $(ECO3_HOLD_ALLOW_SETUP)
$(FLOW_DIR)/10_eco3.odb: $(KEYS)/10_eco3.key | $(FLOW_DIR)/10_eco2.odb
	$(call run,10_eco3,flow/eco.tcl)

$(FLOW_DIR)/final.odb: $(KEYS)/final.key | $(FLOW_DIR)/$(FINAL_FROM).odb
	$(call run,11_final,flow/final.tcl)

# the final stage also writes the netlist, DEF and SPEF, which the GDS, the views and sign-off read
$(FLOW_DIR)/final.v $(FLOW_DIR)/final.def $(FLOW_DIR)/final.spef: $(FLOW_DIR)/final.odb
	@test -f $@ || { echo "$@ missing after the final stage"; exit 1; }

# the layer map reads its LEFs relative to the DEF's folder
$(KEYS)/klayout.key: $(KEYS)/platform.key FORCE
	+$(call key,$(FLOW_DIR)/klayout.lyt,$(FLOW_HOME)/util/generate_klayout_tech.py)

$(FLOW_DIR)/klayout.lyt: $(KEYS)/klayout.key | $(PLATFORM_DIR)/DERIVED
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $@ \
	  --reference-dir $(FLOW_DIR) --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
	sed -i -e 's#<produce-placement-blockages>true#<produce-placement-blockages>false#' \
	  -e 's#<produce-regions>true#<produce-regions>false#' $@

# the kit has no layout for its SRAM abstracts, so they stream as empty cells
$(KEYS)/gds.key: $(KEYS)/final.key $(KEYS)/klayout.key FORCE
	+$(call key,$(FLOW_DIR)/final.gds,$(FLOW_HOME)/util/def2stream.py,TOP)

$(FLOW_DIR)/final.gds: $(KEYS)/gds.key | $(FLOW_DIR)/final.odb $(FLOW_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fake(ram|regfile)_.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(FLOW_DIR)/final.def \
	  -rd in_files="$$(echo $(PLATFORM_DIR)/gds/*.gds)" -rd seal_file= -rd layer_map= \
	  -rd out_file=$@ -rd tech_file=$(FLOW_DIR)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/12_gds.log 2>&1 \
	  || { tail -20 $(LOGS)/12_gds.log; exit 1; }
	@grep -E 'ERROR|WARNING' $(LOGS)/12_gds.log || true

$(KEYS)/place_cells.key: $(KEYS)/6_place.key FORCE
	+$(call key,$(REPORTS)/place_cells.txt,flow/cell_count.py)

$(REPORTS)/place_cells.txt: $(KEYS)/place_cells.key | $(FLOW_DIR)/6_place.odb
	python3 flow/cell_count.py $(FLOW_DIR)/6_place.v --output $@

$(KEYS)/place_picture.key: $(KEYS)/6_place.key FORCE
	+$(call key,$(REPORTS)/place.png,flow/picture.py)

$(REPORTS)/place.png: $(KEYS)/place_picture.key | $(FLOW_DIR)/6_place.odb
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
$(KEYS)/final_picture.key: $(KEYS)/gds.key FORCE
	+$(call key,$(REPORTS)/final.png,flow/gds_picture.py)

$(REPORTS)/final.png: $(KEYS)/final_picture.key | $(FLOW_DIR)/final.gds
	klayout -zz -r flow/gds_picture.py -rd gds=$(FLOW_DIR)/final.gds -rd out=$@

# placed cells shaded by unit, with the macros, the M6 and M7 straps and the pins
$(KEYS)/place_units.key: $(KEYS)/6_place.key FORCE
	+$(call key,$(REPORTS)/place_units.png,flow/unit_picture.py flow/unit_size.py)

$(REPORTS)/place_units.png: $(KEYS)/place_units.key | $(FLOW_DIR)/6_place.odb
	openroad -python flow/unit_picture.py $(FLOW_DIR)/6_place.odb $@ > $(LOGS)/place_units.log 2>&1 || { tail -20 $(LOGS)/place_units.log; exit 1; }

$(KEYS)/final_units.key: $(KEYS)/final.key FORCE
	+$(call key,$(REPORTS)/final_units.png,flow/unit_picture.py flow/unit_size.py)

$(REPORTS)/final_units.png: $(KEYS)/final_units.key | $(FLOW_DIR)/final.odb
	openroad -python flow/unit_picture.py $(FLOW_DIR)/final.odb $@ > $(LOGS)/final_units.log 2>&1 || { tail -20 $(LOGS)/final_units.log; exit 1; }

# clock latency and skew at SS, TT and FF on the final extraction, one session a corner
$(KEYS)/clock.key: $(KEYS)/final.key FORCE
	+$(call key,$(REPORTS)/clock.txt,scripts/clock_report.tcl $(SDC_FUNC),THREADS WIRE_RC_FACTOR LAYER_RC_FACTOR)

$(REPORTS)/clock.txt: $(KEYS)/clock.key | $(FLOW_DIR)/final.odb
	CLOCK_DB=$(FLOW_DIR)/final.odb CLOCK_SPEF=$(FLOW_DIR)/final.spef $(OPENROAD) scripts/clock_report.tcl > $(LOGS)/clock.log 2>&1 \
	  || { tail -20 $(LOGS)/clock.log; exit 1; }
	@cat $@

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

# the wheel bank's readiness assertion, seen to fail the bench on a bank whose readiness differs from the rule
ready-rule-bad:
	tests/cases/ready_rule_bad/run $(CURDIR)/build/ready_rule_bad

# the crossbar's assertion on the scrub's staleness flag, seen to fail the bench on a flag stuck at 1
stale-flag-bad:
	tests/cases/stale_flag_bad/run $(CURDIR)/build/stale_flag_bad

# the whole sign-off from the sources: the views and their checks, then the command and the project's own checks,
# each run whatever the other gives
signoff: final views views-check
	@status=0; signoff run signoff/evq.toml -j $(THREADS) || status=1; scripts/own_checks || status=1; exit $$status

clean:
	rm -rf build/flow build/platform

FORCE:

include flow/views.mk
include formal/formal.mk
