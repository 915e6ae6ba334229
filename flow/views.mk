FLOW_DIR ?= $(CURDIR)/build/flow
PLATFORM_DIR ?= $(CURDIR)/build/platform/asap7
VIEWS_FROM ?= $(FLOW_DIR)/final.odb
VIEWS_DIR ?= $(CURDIR)/build/views
VIEWS_GDS ?= $(dir $(VIEWS_FROM))final.gds
VIEWS_NETLIST ?= $(dir $(VIEWS_FROM))final.v
VIEWS_STITCHED ?= $(dir $(VIEWS_FROM))reports/scan_chains.txt
# the run's name in the titles of the generated views; by default the database's folder
VIEWS_RUN ?= $(notdir $(patsubst %/,%,$(dir $(VIEWS_FROM))))
VIEWS_THREADS ?= 2
# how much more slack than flat timing a view may read at a port (Integration, Checks of the views)
VIEWS_TOLERANCE_PS := 0.1
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift
SDC_FUNC ?= constraints/func.sdc constraints/interface.sdc
SDC_SHIFT ?= constraints/shift.sdc constraints/interface.sdc
PIN_ORDER ?= flow/pins/south.order
VIEWS_PYTHON ?= python3

VIEWS_SPEF := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/spef/evq_$(corner).spef)
VIEWS_SDC := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/sdc/evq_$(mode)_$(corner).sdc))
VIEWS_LIB := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/lib/evq_$(corner).lib)
VIEWS_ALL := $(VIEWS_DIR)/evq.gds $(VIEWS_DIR)/evq.v $(VIEWS_DIR)/evq.chains $(VIEWS_DIR)/evq.lef \
  $(VIEWS_DIR)/pins.rst $(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_LIB)

.PHONY: views views-check views-check-bad check-abstract check-abstract-bad
.DELETE_ON_ERROR:
.SECONDARY: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/work/evq_$(corner).raw.lib)

# every view in a session of its own; at most two sessions at a time with make -j2
views: $(VIEWS_ALL)

# one openroad session of flow/views.tcl: name, view, corner, mode
define views_session
@mkdir -p $(VIEWS_DIR)/logs
VIEW=$(2) VIEW_CORNER=$(3) VIEW_MODE=$(4) VIEWS_FROM=$(VIEWS_FROM) VIEWS_DIR=$(VIEWS_DIR) VIEWS_RUN="$(VIEWS_RUN)" \
  PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FLOW_DIR) SDC_FUNC="$(SDC_FUNC)" SDC_SHIFT="$(SDC_SHIFT)" \
  VIEWS_TOLERANCE_PS=$(VIEWS_TOLERANCE_PS) OMP_NUM_THREADS=$(VIEWS_THREADS) \
  openroad -threads $(VIEWS_THREADS) -no_init -exit flow/views.tcl \
  > $(VIEWS_DIR)/logs/$(1).log 2>&1 || { tail -30 $(VIEWS_DIR)/logs/$(1).log; echo "view $(1) failed, see $(VIEWS_DIR)/logs/$(1).log"; exit 1; }
@grep -E '^views:' $(VIEWS_DIR)/logs/$(1).log || true
endef

# the streamed layout is copied as it is, and checked for shapes above M7
$(VIEWS_DIR)/evq.gds: $(VIEWS_GDS) scripts/check_layers.py
	@mkdir -p $(VIEWS_DIR)/reports
	cp $(VIEWS_GDS) $@.part
	PLATFORM_DIR=$(PLATFORM_DIR) klayout -zz -r scripts/check_layers.py -rd gds=$@.part > $(VIEWS_DIR)/reports/check_layers.txt 2>&1 \
	  || { cat $(VIEWS_DIR)/reports/check_layers.txt; rm -f $@.part; exit 1; }
	grep -E '^(above_m7|check_layers)' $(VIEWS_DIR)/reports/check_layers.txt
	mv $@.part $@

# the netlist as the layout holds it: the copy must equal a fresh write of the database
$(VIEWS_DIR)/evq.v: $(VIEWS_NETLIST) $(VIEWS_DIR)/evq.lef
	cmp $(VIEWS_NETLIST) $(VIEWS_DIR)/work/evq_from_db.v
	cp $(VIEWS_NETLIST) $@

$(VIEWS_DIR)/evq.chains: $(VIEWS_NETLIST) $(VIEWS_STITCHED) flow/chains.py
	@mkdir -p $(VIEWS_DIR)/logs
	$(VIEWS_PYTHON) flow/chains.py $(VIEWS_NETLIST) $@ --stitched $(VIEWS_STITCHED) --source "$(VIEWS_NETLIST) ($(VIEWS_RUN))" \
	  > $(VIEWS_DIR)/logs/chains.log || { cat $(VIEWS_DIR)/logs/chains.log; exit 1; }
	tail -1 $(VIEWS_DIR)/logs/chains.log

$(VIEWS_DIR)/evq.lef: $(VIEWS_FROM) flow/views.tcl
	$(call views_session,lef,lef,,)

$(VIEWS_DIR)/pins.rst: $(VIEWS_DIR)/evq.lef $(PIN_ORDER) flow/pin_table.py scripts/check_abstract.py
	$(VIEWS_PYTHON) flow/pin_table.py $(VIEWS_DIR)/evq.lef $(PIN_ORDER) --run "$(VIEWS_RUN)" > $@

$(VIEWS_DIR)/spef/evq_%.spef: $(VIEWS_FROM) flow/views.tcl
	$(call views_session,spef_$*,spef,$*,)

# flat timing under the block's own constraints gives the hand-off SDC, the port slacks that the checks compare
# with and, in mode func, the constraints that the model is written from
$(VIEWS_DIR)/sdc/evq_func_%.sdc: $(VIEWS_DIR)/spef/evq_%.spef $(SDC_FUNC) flow/views.tcl
	$(call views_session,sdc_func_$*,sdc,$*,func)

$(VIEWS_DIR)/sdc/evq_shift_%.sdc: $(VIEWS_DIR)/spef/evq_%.spef $(SDC_SHIFT) flow/views.tcl
	$(call views_session,sdc_shift_$*,sdc,$*,shift)

# the model is written without the driving cell on clk, then fitted in a wrapper under the hand-off SDC to flat
# timing under that SDC, which the SDC check of its corner measures
$(VIEWS_DIR)/work/evq_%.raw.lib: $(VIEWS_DIR)/sdc/evq_func_%.sdc $(VIEWS_DIR)/spef/evq_%.spef
	$(call views_session,lib_raw_$*,liberty,$*,func)

$(VIEWS_DIR)/lib/evq_%.lib: $(VIEWS_DIR)/work/evq_%.raw.lib $(VIEWS_DIR)/reports/sdc_check_func_%.txt $(VIEWS_DIR)/evq.lef \
  $(VIEWS_DIR)/evq.v
	$(call views_session,lib_$*,model_fit,$*,func)

# each hand-off SDC read alone, and each timing model in a wrapper under the hand-off SDC of mode func, against
# flat timing under the block's own constraints, port by port. A report passes only with each of its sections once,
# no line left unread, no failure and the tolerance of this file.
VIEWS_CHECKS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/reports/sdc_check_$(mode)_$(corner).txt)) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/reports/model_check_$(corner).txt)
views-check: $(VIEWS_CHECKS)
	@status=0; for file in $(VIEWS_CHECKS); do \
	  verdict=$$(awk -v tolerance=$(VIEWS_TOLERANCE_PS) ' \
	    /^(input|output|reset)_(setup|hold) (none|view_ps -?[0-9.]+ flat_ps -?[0-9.]+ difference_ps [-+][0-9.]+ at .+ compared [0-9]+)$$/ { \
	      seen[$$1]++; if ($$2 == "view_ps") summary = summary " " $$1 " " $$7; next } \
	    /^tolerance_ps [0-9.]+$$/ { seen[$$1]++; if ($$2 != tolerance) bad = bad ", tolerance " $$2; next } \
	    /^(clock_propagated 1|only_in_view [0-9]+)$$/ { next } \
	    /^fail / { fails++; next } \
	    /^failures [0-9]+$$/ { seen[$$1]++; count = $$2; next } \
	    /^verdict (PASS|FAIL)$$/ { seen[$$1]++; verdict = $$2; next } \
	    { bad = bad ", unparsed line: " $$0 } \
	    END { split("input_setup input_hold output_setup output_hold reset_setup reset_hold tolerance_ps failures verdict", keys, " "); \
	      for (i in keys) if (seen[keys[i]] != 1) bad = bad ", " keys[i] " " seen[keys[i]] + 0 " times"; \
	      if (count != fails) bad = bad ", " fails + 0 " failures against a count of " count; \
	      print (bad == "" && verdict == "PASS" ? "PASS" : "FAIL" bad) ";" summary }' $$file 2>&1); \
	  echo "$$(basename $$file .txt): $$verdict"; \
	  grep '^fail ' $$file | head -5; \
	  case $$verdict in PASS*) ;; *) status=1 ;; esac; \
	done; exit $$status

$(VIEWS_DIR)/reports/sdc_check_func_%.txt: $(VIEWS_DIR)/sdc/evq_func_%.sdc
	$(call views_session,sdc_check_func_$*,sdc_check,$*,func)

$(VIEWS_DIR)/reports/sdc_check_shift_%.txt: $(VIEWS_DIR)/sdc/evq_shift_%.sdc
	$(call views_session,sdc_check_shift_$*,sdc_check,$*,shift)

$(VIEWS_DIR)/reports/model_check_%.txt: $(VIEWS_DIR)/lib/evq_%.lib $(VIEWS_DIR)/sdc/evq_func_%.sdc $(VIEWS_DIR)/evq.lef \
  $(VIEWS_DIR)/evq.v
	$(call views_session,model_check_$*,model_check,$*,func)

# both checks must fail on views made to read 20 ps more slack at one port, and on views that cannot be read
views-check-bad: $(VIEWS_CHECKS)
	VIEW_CORNER=SS VIEWS_FROM=$(VIEWS_FROM) VIEWS_RUN="$(VIEWS_RUN)" PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FLOW_DIR) \
	  SDC_FUNC="$(SDC_FUNC)" SDC_SHIFT="$(SDC_SHIFT)" VIEWS_TOLERANCE_PS=$(VIEWS_TOLERANCE_PS) VIEWS_THREADS=$(VIEWS_THREADS) \
	  WORK_DIR=$(VIEWS_DIR)/views_check_bad tests/cases/views_check_bad/run $(VIEWS_DIR)

# the abstract: signal pins on the south edge on M5 in order, supplies on M7, nothing above M7
check-abstract: $(VIEWS_DIR)/evq.lef
	$(VIEWS_PYTHON) scripts/check_abstract.py $(VIEWS_DIR)/evq.lef $(PIN_ORDER) --tech $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

check-abstract-bad: $(VIEWS_DIR)/evq.lef
	PLATFORM_DIR=$(PLATFORM_DIR) WORK_DIR=$(VIEWS_DIR)/check_abstract_bad tests/cases/check_abstract_bad/run $(VIEWS_DIR)/evq.lef
