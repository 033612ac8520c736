# Salak-NBA build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
THREADS ?= 8
TECH_DIR := build/tech
SLICE_DIR := build/nba_slice
SLICE_SDC ?= constraints/nba_slice_func.sdc
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Remove a stage's output when its recipe fails
# The final stage writes its database ahead of the timing gate, and a kept
# database would let the next run pass the stage by.
.DELETE_ON_ERROR:

include tools/tools.mk
-include flow/top.mk
-include flow/views.mk

.PHONY: FORCE help tech synth-slice floorplan-slice grid-slice scan-slice \
	place-slice cts-slice route-slice final-slice views-slice clean-slice test-gates

help:
	@echo "targets: tech synth-slice floorplan-slice grid-slice scan-slice place-slice"
	@echo "         cts-slice route-slice final-slice views-slice clean-slice"
	@echo "         test-gates equiv-slice test-equiv-slice"
	@echo "top:     synth-top floorplan-top grid-top scan-top place-top cts-top route-top"
	@echo "         eco-top mend-top final-top flat-timing equiv-top test-equiv-top"
	@echo "checks:  scan-slice-check scan-top-check four-state-check four-state-netlist-check"
	@echo "         rc-fit-slice rc-fit-top clock-report gate-check test-gate-check"
	@echo "         stage-margins test-stage-margin test-memory-check test-m1-notch"
	@echo "views:   views view-check test-view-check"
	@echo "release: signoff (both levels rebuilt and judged whole; TOP_TREE=designed for the other tree)"
	@echo "settings: THREADS=$(THREADS) SLICE_SDC=$(SLICE_SDC)"

# Content signatures
# A stage reruns when the content of its inputs changes, not their dates:
# its signature file is rewritten only when the hashes differ.
define signature
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@echo '$(2)' >> $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@
endef

# Technology set-up
TECH_FILES := $(TECH_DIR)/tech.tcl $(TECH_DIR)/rc.tcl $(TECH_DIR)/tracks.tcl
tech: $(TECH_FILES)

$(TECH_DIR)/tech.sig: FORCE
	$(call signature,flow/tech/generate.tcl,$(FLOW_HOME))

$(TECH_FILES) &: $(TECH_DIR)/tech.sig
	tclsh flow/tech/generate.tcl $(TECH_DIR)

# Slice sources
SLICE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/nba_slice.json"))["files"]))')
SLICE_ENV = DESIGN=nba_slice TECH_DIR=$(TECH_DIR) RESULT_DIR=$(SLICE_DIR) \
	SDC_FILE=$(SLICE_SDC) THREADS=$(THREADS)
SLICE_COMMON := flow/common.tcl flow/scan.tcl flow/margins.tcl flow/rc/nba_slice.tcl $(LAYOUT_HOOKS) $(TECH_FILES)

# Slice synthesis
synth-slice: $(SLICE_DIR)/synth.v

$(SLICE_DIR)/synth.sig: $(TECH_FILES) FORCE
	$(call signature,$(SLICE_RTL) $(SLICE_SDC) $(SYNTH_SCRIPT) $(TECH_FILES),$(SYNTH))

$(SLICE_DIR)/synth.v: $(SLICE_DIR)/synth.sig
	$(SLICE_ENV) RTL_FILES="$(SLICE_RTL)" $(SYNTH_RUN) 2>&1 | tee $(SLICE_DIR)/synth.log
	@grep -h "FLOW-040" $(SLICE_DIR)/synth.log || true

# Slice layout stages
# Each stage reads the database of the one before and writes its own.
define slice_stage
$(SLICE_DIR)/$(1).sig: $(SLICE_DIR)/$(2) $(SLICE_COMMON) FORCE
	$$(call signature,$(SLICE_DIR)/$(2) flow/slice/$(1).tcl $(SLICE_COMMON) $(3),$(PNR))

$(SLICE_DIR)/$(1).odb: $(SLICE_DIR)/$(1).sig
	$$(SLICE_ENV) $$(PNR_RUN) -log $(SLICE_DIR)/$(1).log flow/slice/$(1).tcl
endef

$(eval $(call slice_stage,floorplan,synth.v,))
$(eval $(call slice_stage,grid,floorplan.odb,))
$(eval $(call slice_stage,scan,grid.odb,))
$(eval $(call slice_stage,place,scan.odb,$(SLICE_SDC)))
$(eval $(call slice_stage,cts,place.odb,$(SLICE_SDC)))
$(eval $(call slice_stage,route,cts.odb,$(SLICE_SDC)))
$(eval $(call slice_stage,final,route.odb,$(SLICE_SDC) scripts/abstract_pins.py))

# Gate tests
# The place stage must stop on a constraint that names a missing port, and
# the clock-tree stage on a hold row that asks for more than it reached.
GATE_CASE := tests/cases/gates_missing_port.sdc
GATE_HOLD_CASE := tests/cases/gates_hold_pending
GATE_HOLD_DIR := $(SLICE_DIR)/test_gates
test-gates: $(SLICE_DIR)/scan.odb $(SLICE_DIR)/place.odb
	! $(SLICE_ENV) SDC_FILE=$(GATE_CASE) $(PNR_RUN) -log $(SLICE_DIR)/test_gates.log flow/slice/place.tcl >/dev/null 2>&1 && \
	  grep -q "gate: sdc_matches failed" $(SLICE_DIR)/test_gates.log && echo "test-gates: the place stage stopped at sdc_matches as expected"
	@rm -rf $(GATE_HOLD_DIR) && mkdir -p $(GATE_HOLD_DIR)
	cp $(SLICE_DIR)/place.odb $(GATE_HOLD_DIR)/place.odb
	! $(SLICE_ENV) RESULT_DIR=$(GATE_HOLD_DIR) FLOW_PENDING=$(GATE_HOLD_CASE) $(PNR_RUN) -log $(GATE_HOLD_DIR)/cts.log \
	  flow/slice/cts.tcl >/dev/null 2>&1 && \
	  grep -q "gate: flow_slack_nba_slice_cts passed" $(GATE_HOLD_DIR)/cts.log && \
	  grep -q "gate: flow_hold_nba_slice_cts failed" $(GATE_HOLD_DIR)/cts.log && \
	  echo "test-gates: the clock-tree stage stopped at its hold row as expected"

floorplan-slice: $(SLICE_DIR)/scan.odb
grid-slice: $(SLICE_DIR)/grid.odb
scan-slice: $(SLICE_DIR)/scan.odb
place-slice: $(SLICE_DIR)/place.odb $(SLICE_DIR)/placed.png
cts-slice: $(SLICE_DIR)/cts.odb
route-slice: $(SLICE_DIR)/route.odb
final-slice: $(SLICE_DIR)/final.odb $(SLICE_DIR)/final.png $(SLICE_DIR)/placed.png

# Slice timing views
# Each corner is written in a session of its own, and the constraints
# leave out the input drivers under TIMING_VIEWS.
VIEW_CORNER_slow := ss
VIEW_CORNER_fast := ff
VIEW_CORNER_typical := tt
views-slice: $(foreach view,slow fast typical,$(SLICE_DIR)/nba_slice_$(view).lib)

.PRECIOUS: $(SLICE_DIR)/views_%.sig
$(SLICE_DIR)/views_%.sig: $(SLICE_DIR)/final.odb FORCE
	$(call signature,$(SLICE_DIR)/final.odb flow/slice/views.tcl $(SLICE_COMMON) $(SLICE_SDC),$*)

$(SLICE_DIR)/nba_slice_%.lib: $(SLICE_DIR)/views_%.sig
	$(SLICE_ENV) CORNER=$(VIEW_CORNER_$*) VIEW=$* TIMING_VIEWS=1 $(PNR_RUN) -log $(SLICE_DIR)/views_$*.log \
	  flow/slice/views.tcl

# Pictures
# The layout tool draws none, so the open tool renders the DEF.
$(SLICE_DIR)/placed.png: $(SLICE_DIR)/place.odb flow/picture.tcl
	TECH_DIR=$(TECH_DIR) PICTURE_DEF=$(SLICE_DIR)/placed.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl

$(SLICE_DIR)/final.png: $(SLICE_DIR)/final.odb flow/picture.tcl
	TECH_DIR=$(TECH_DIR) PICTURE_DEF=$(SLICE_DIR)/final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl

# Clock trees
# Insertion delay and skew of the routed slice alone, a session for each
# mode and corner. The top's come from flat timing, where the top's own
# registers and each slice copy are groups of their own.
.PHONY: clock-report
clock-report: $(SLICE_DIR)/final.odb flow/slice/clock.tcl flow/clock_arrivals.tcl flat-timing
	for mode in func shift; do \
	  for corner in ss ff; do \
	    $(SLICE_ENV) SDC_FILE=constraints/nba_slice_$$mode.sdc CLOCK_MODE=$$mode CLOCK_CORNER=$$corner \
	      $(PNR_RUN) -log $(SLICE_DIR)/clock_$${mode}_$$corner.log flow/slice/clock.tcl > /dev/null; \
	  done; \
	done
	grep -h "^clock:" $(foreach mode,func shift,$(foreach corner,ss ff,$(SLICE_DIR)/clock_$(mode)_$(corner).log \
	  $(TOP_DIR)/flat_$(mode)_$(corner).log))

# Wire table
# The level's table (flow/rc) is judged against the extraction of its
# routed layout: each layer's median capacitance error on nets over 20 um
# within 10%, and the global route's setup WNS within 15 ps of the
# extracted WNS of the same netlist. rc-table-* writes the fitted table
# over the committed one, which the next layout then reads.
.PHONY: rc-fit-slice rc-fit-top rc-table-slice rc-table-top test-rc-fit
RC_LIMITS := --max-error 10 --max-gap 15 --pending signoff/pending

rc-fit-slice: $(SLICE_DIR)/final.odb scripts/rc_fit.py
	python3 scripts/rc_fit.py $(SLICE_DIR)/final.def $(SLICE_DIR)/final.spef --rc flow/rc/nba_slice.tcl \
	  --log $(SLICE_DIR)/route.log --report $(SLICE_DIR)/rc_fit.rst --table $(SLICE_DIR)/rc_fit.tcl \
	  --level nba_slice $(RC_LIMITS)

rc-fit-top: $(TOP_DIR)/final.odb scripts/rc_fit.py
	python3 scripts/rc_fit.py $(TOP_DIR)/final.def $(TOP_DIR)/final.spef --rc flow/rc/nba_top.tcl \
	  --log $(TOP_DIR)/route.log --report $(TOP_DIR)/rc_fit.rst --table $(TOP_DIR)/rc_fit.tcl \
	  --level nba_top $(RC_LIMITS)

rc-table-slice:
	-$(MAKE) rc-fit-slice
	cp $(SLICE_DIR)/rc_fit.tcl flow/rc/nba_slice.tcl

rc-table-top:
	-$(MAKE) rc-fit-top
	cp $(TOP_DIR)/rc_fit.tcl flow/rc/nba_top.tcl

# The fit must stop on a SPEF whose nets are not the DEF's.
test-rc-fit: $(SLICE_DIR)/final.odb scripts/rc_fit.py
	! python3 scripts/rc_fit.py $(SLICE_DIR)/final.def tests/cases/rc_fit_bad.spef --rc flow/rc/nba_slice.tcl \
	  --log $(SLICE_DIR)/route.log >/dev/null 2>&1 && echo "test-rc-fit: the fit stopped on a foreign SPEF as expected"

# Abstract pins
# The script must stop on an obstruction that touches two pins' metal.
.PHONY: test-abstract-pins
test-abstract-pins: scripts/abstract_pins.py tests/cases/abstract_pins_bad.lef
	! python3 scripts/abstract_pins.py tests/cases/abstract_pins_bad.lef $(SLICE_DIR)/abstract_pins_bad.lef 2 \
	  >/dev/null 2>&1 && echo "test-abstract-pins: the script stopped on shared metal as expected"

clean-slice:
	rm -rf $(SLICE_DIR)
include ci.mk

# Stage margins
# Each stage's endpoint slacks are compared with the sign-off's of the
# functional mode at SS. The check fails where an endpoint that fails at
# sign-off had the stage's margin in hand, and prints the largest losses,
# the margins' basis. It reads the sign-off's folder of a whole run, or of
# a run of the timing checks given as SLICE_SIGNOFF or TOP_SIGNOFF.
SLICE_SIGNOFF ?= build/signoff/nba_slice
TOP_SIGNOFF ?= build/signoff/nba_top
MARGIN_STAGES := place cts route

.PHONY: stage-margins test-stage-margin
stage-margins: scripts/stage_margin.py flow/margins.tcl
	for stage in $(MARGIN_STAGES); do \
	  python3 scripts/stage_margin.py $(SLICE_DIR)/$${stage}_endpoints.tsv $(SLICE_SIGNOFF)/timing/func/SS/sta.tsv \
	    --stage "nba_slice $$stage" --margin $$(sed -n 's/^ *nba_slice {\(.*\)}$$/\1/p' flow/margins.tcl | \
	    tr ' ' '\n' | grep -A1 -x $$stage | tail -1); \
	done
	for stage in $(MARGIN_STAGES); do \
	  python3 scripts/stage_margin.py $(TOP_DIR)/$${stage}_endpoints.tsv $(TOP_SIGNOFF)/timing/func/SS/sta.tsv \
	    --stage "nba_top $$stage" --margin $$(sed -n 's/^ *nba_top {\(.*\)}$$/\1/p' flow/margins.tcl | \
	    tr ' ' '\n' | grep -A1 -x $$stage | tail -1); \
	done

# The check must fail on an endpoint that failed at sign-off with the margin in hand.
test-stage-margin: scripts/stage_margin.py
	! python3 scripts/stage_margin.py tests/cases/stage_margin/cts_endpoints.tsv tests/cases/stage_margin/sta.tsv \
	  --stage cts --margin 10 >/dev/null 2>&1 && echo "test-stage-margin: the check failed on a missed endpoint as expected"
