# Top level flow

TOP_DIR := build/nba_top
TOP_SDC ?= constraints/nba_top_func.sdc
TOP_VIEWS := $(TOP_DIR)/slice

.PHONY: slice-views-top synth-top floorplan-top grid-top scan-top place-top cts-top \
	route-top eco-top mend-top final-top clean-top test-gates-top

# Top sources
# The slice is hardened, so its RTL stays out and synthesis links its view.
# Only the package, the clock gate and the synchronizer serve both levels.
TOP_RTL := $(shell python3 -c 'import json; \
	both = {"rtl/nba_pkg.sv", "rtl/nba_clock_gate.sv", "rtl/nba_sync.sv"}; \
	slice = set(json.load(open("designs/nba_slice.json"))["files"]) - both; \
	print(" ".join(f for f in json.load(open("design.json"))["files"] if f not in slice))')

# Slice views
# The slice flow's own views serve once it writes them. Until then the top
# takes an abstract and a slow view of the slice's latest database.
SLICE_LATEST := $(firstword $(wildcard $(foreach stage,final route cts place scan grid floorplan,build/nba_slice/$(stage).odb)))
TOP_SLICE_LEF := $(firstword $(wildcard build/nba_slice/nba_slice.lef) $(TOP_VIEWS)/nba_slice.lef)
TOP_SLICE_LIB := $(firstword $(wildcard build/nba_slice/nba_slice_slow.lib) $(TOP_VIEWS)/nba_slice_slow.lib)

slice-views-top: $(TOP_VIEWS)/nba_slice_slow.lib

$(TOP_VIEWS)/views.sig: FORCE
	$(call signature,$(SLICE_LATEST) flow/top/slice_views.tcl flow/common.tcl constraints/nba_slice_func.sdc $(TECH_DIR)/tech.tcl,$(PNR))

$(TOP_VIEWS)/nba_slice.lef $(TOP_VIEWS)/nba_slice_slow.lib $(TOP_VIEWS)/nba_slice_fast.lib &: $(TOP_VIEWS)/views.sig
	for corner in ss ff; do \
		DESIGN=nba_slice TECH_DIR=$(TECH_DIR) RESULT_DIR=$(TOP_VIEWS) VIEW_DIR=$(TOP_VIEWS) VIEW_CORNER=$$corner \
			SLICE_DB=$(SLICE_LATEST) THREADS=$(THREADS) SDC_FILE=constraints/nba_slice_func.sdc TIMING_VIEWS=1 \
			$(PNR_RUN) -log $(TOP_VIEWS)/views_$$corner.log flow/top/slice_views.tcl; \
	done

# Top synthesis
# Synthesis reads the set-up through a small file that adds the slice's views
# to the macro lists.
TOP_ENV = DESIGN=nba_top RESULT_DIR=$(TOP_DIR) SDC_FILE=$(TOP_SDC) THREADS=$(THREADS) \
	SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIB=$(TOP_SLICE_LIB) ECO_HOOK=$(ECO_HOOK) \
	ROUTE_PROCS=$(ROUTE_PROCS)

synth-top: $(TOP_DIR)/synth.v

# Views that the slice flow writes are no prerequisites here, so that the
# top never starts the slice flow. Their content still enters the signatures.
TOP_OWN_VIEWS := $(filter $(TOP_VIEWS)/%,$(TOP_SLICE_LEF) $(TOP_SLICE_LIB))

$(TOP_DIR)/tech/tech.tcl: $(TECH_DIR)/tech.tcl $(TOP_OWN_VIEWS) FORCE
	@mkdir -p $(dir $@)
	@echo "source $(TECH_DIR)/tech.tcl" > $@.new
	@echo "lappend macro_libs $(TOP_SLICE_LIB)" >> $@.new
	@echo "lappend macro_lefs $(TOP_SLICE_LEF)" >> $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

$(TOP_DIR)/synth.sig: $(TOP_DIR)/tech/tech.tcl FORCE
	$(call signature,$(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(TOP_DIR)/tech/tech.tcl $(TOP_SLICE_LIB),$(SYNTH))

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.sig
	$(TOP_ENV) TECH_DIR=$(TOP_DIR)/tech RTL_FILES="$(TOP_RTL)" $(SYNTH_RUN) 2>&1 | tee $(TOP_DIR)/synth.log
	@grep -c "^ *[A-Za-z0-9_]*_ASAP7_75t_[A-Z]* " $@ | sed 's/^/synth: cells /'

# Top layout stages
# Each stage reads the database of the one before and writes its own.
TOP_COMMON := flow/top/setup.tcl flow/common.tcl flow/margins.tcl flow/rc/nba_top.tcl $(LAYOUT_HOOKS) $(TECH_DIR)/tech.tcl $(TOP_SLICE_LEF) $(TOP_SLICE_LIB)

# The clock tree stage runs the tree builder's script, or with
# TOP_TREE=designed the tree built from the data flow.
TOP_TREE ?= builder
TOP_TREE_SCRIPT := flow/top/cts$(if $(filter designed,$(TOP_TREE)),_designed).tcl

define top_stage
$(TOP_DIR)/$(1).sig: $(TOP_DIR)/$(2) $(TOP_OWN_VIEWS) FORCE
	$$(call signature,$(TOP_DIR)/$(2) $(TOP_COMMON) $(3),$(PNR))

$(TOP_DIR)/$(1).odb: $(TOP_DIR)/$(1).sig
	$$(TOP_ENV) TECH_DIR=$(TECH_DIR) $$(PNR_RUN) -log $(TOP_DIR)/$(1).log $(firstword $(3))
endef

$(eval $(call top_stage,floorplan,synth.v,flow/top/floorplan.tcl $(TOP_SDC)))
$(eval $(call top_stage,grid,floorplan.odb,flow/top/grid.tcl flow/top/bumps.tcl))
$(eval $(call top_stage,scan,grid.odb,flow/top/scan.tcl))
$(eval $(call top_stage,place,scan.odb,flow/top/place.tcl flow/top/stitch.tcl $(TOP_SDC)))
$(eval $(call top_stage,cts,place.odb,$(TOP_TREE_SCRIPT) flow/clock_arrivals.tcl $(TOP_SDC)))
$(eval $(call top_stage,route,cts.odb,flow/top/route.tcl $(TOP_SDC)))
$(eval $(call top_stage,eco,route.odb,flow/top/eco.tcl $(ECO_HOOK) $(TOP_SDC)))
$(eval $(call top_stage,mend,eco.odb,flow/top/mend.tcl $(ROUTE_PROCS) flow/m1_notch.tcl flow/hold_vt.tcl $(TOP_SDC)))
$(eval $(call top_stage,final,mend.odb,flow/top/final.tcl $(TOP_SDC)))

# Gate test
# The place stage must stop on a constraint that names a port the top lacks.
TOP_GATE_CASE := tests/cases/gates_top_missing_port.sdc
test-gates-top: $(TOP_DIR)/scan.odb
	! $(TOP_ENV) TECH_DIR=$(TECH_DIR) SDC_FILE=$(TOP_GATE_CASE) $(PNR_RUN) -log $(TOP_DIR)/test_gates.log \
	  flow/top/place.tcl >/dev/null 2>&1 && \
	  grep -q "gate: sdc_matches failed" $(TOP_DIR)/test_gates.log && \
	  echo "test-gates-top: the place stage stopped at sdc_matches as expected"

# Notch search test
# The eco stage's search for M1 notches over a cut must find the one
# notched net of the case and pass over the two others.
M1_NOTCH_CASE := tests/cases/m1_notch/notch.def
.PHONY: test-m1-notch
test-m1-notch: flow/m1_notch.tcl flow/m1_notch_test.tcl $(M1_NOTCH_CASE) $(TECH_DIR)/tech.mk
	@mkdir -p $(TOP_DIR)
	TECH_LEF=$(TECH_LEF) NOTCH_CASE=$(M1_NOTCH_CASE) $(PNR_RUN) -log $(TOP_DIR)/test_m1_notch.log \
	  flow/m1_notch_test.tcl > /dev/null
	grep -h "^m1 notch test: the search" $(TOP_DIR)/test_m1_notch.log

# Pictures
# OpenROAD draws the DEF that a stage writes beside its database.
$(TOP_DIR)/%.png: $(TOP_DIR)/%.def flow/top/picture.tcl
	TECH_DIR=$(TECH_DIR) SLICE_LEF=$(TOP_SLICE_LEF) PICTURE_DEF=$< PICTURE_PNG=$@ \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/top/picture.tcl \
		> $(TOP_DIR)/picture.log 2>&1

$(TOP_DIR)/placed.def: $(TOP_DIR)/place.odb

# Stream out
# KLayout merges the final DEF with the cells' and the slice's GDS. Its
# technology file names the LEFs relative to the DEF's folder, or the vias
# would be lost.
-include $(TECH_DIR)/tech.mk
KLAYOUT_TECH := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

$(TOP_DIR)/final.def: $(TOP_DIR)/final.odb

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
		--output $(TOP_DIR)/klayout.lyt --reference-dir $(TOP_DIR) \
		--lef-files $(TECH_LEF) $(CELL_LEFS) $(TOP_SLICE_LEF)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=nba_top -rd in_def=$< \
		-rd in_files="$(CELL_GDS) $(SLICE_DIR)/final.gds" -rd seal_file= -rd layer_map= \
		-rd out_file=$@ -rd tech_file=$(TOP_DIR)/klayout.lyt \
		-r $(FLOW_HOME)/util/def2stream.py > $(TOP_DIR)/gds.log 2>&1

floorplan-top: $(TOP_DIR)/floorplan.odb
grid-top: $(TOP_DIR)/grid.odb
scan-top: $(TOP_DIR)/scan.odb
place-top: $(TOP_DIR)/place.odb $(TOP_DIR)/placed.png
cts-top: $(TOP_DIR)/cts.odb
route-top: $(TOP_DIR)/route.odb
eco-top: $(TOP_DIR)/eco.odb
mend-top: $(TOP_DIR)/mend.odb
final-top: $(TOP_DIR)/final.odb $(TOP_DIR)/final.gds

clean-top:
	rm -rf $(TOP_DIR)

# Flat timing
# Both netlists are timed as one, with each slice copy's own parasitics,
# in a session for each mode and corner.
.PHONY: flat-timing
flat-timing: $(TOP_DIR)/final.odb $(SLICE_DIR)/final.odb flow/flat.tcl
	for mode in func shift; do \
	  for corner in ss ff; do \
	    DESIGN=nba_top TECH_DIR=$(TECH_DIR) RESULT_DIR=$(TOP_DIR) SDC_FILE=constraints/nba_top_$$mode.sdc \
	      TOP_RESULT_DIR=$(TOP_DIR) SLICE_RESULT_DIR=$(SLICE_DIR) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	      THREADS=$(THREADS) $(PNR_RUN) -log $(TOP_DIR)/flat_$${mode}_$$corner.log flow/flat.tcl > /dev/null; \
	  done; \
	done
	grep -h "^flat:" $(foreach mode,func shift,$(foreach corner,ss ff,$(TOP_DIR)/flat_$(mode)_$(corner).log))
