# Hand-off views

VIEW_DIR := build/views
VIEW_WORK := $(VIEW_DIR)/work
VIEW_LEVELS := nba_slice nba_top
VIEW_NAMES := slow fast typical
VIEW_MODES := func shift
VIEW_DB_nba_slice := $(SLICE_DIR)/final.odb
VIEW_DB_nba_top := $(TOP_DIR)/final.odb
VIEW_RESULT_nba_slice := $(SLICE_DIR)
VIEW_RESULT_nba_top := $(TOP_DIR)
VIEW_COMMON := flow/top/views.tcl flow/common.tcl flow/margins.tcl $(LAYOUT_HOOKS) $(TECH_DIR)/tech.tcl
VIEW_ENV = TECH_DIR=$(TECH_DIR) VIEW_DIR=$(VIEW_DIR) VIEW_WORK=$(VIEW_WORK) SLICE_VIEW_DIR=$(SLICE_DIR) \
	THREADS=$(THREADS)

.PHONY: views view-check test-view-check
.PRECIOUS: $(VIEW_WORK)/nba_top_lib_%.sig

views: $(foreach level,$(VIEW_LEVELS),$(VIEW_DIR)/$(level).gds $(VIEW_DIR)/$(level).lef $(VIEW_DIR)/$(level).v \
	$(foreach name,$(VIEW_NAMES),$(VIEW_DIR)/$(level)_$(name).lib $(VIEW_DIR)/$(level)_$(name).spef \
	$(foreach mode,$(VIEW_MODES),$(VIEW_WORK)/$(level)_$(mode)_$(name).sdc.checked)))
	@ls -l $(VIEW_DIR) | grep -v "^total\|work$$"

# Copies of the final databases' files
# The final stage writes the slice's GDS, LEF, netlist and SPEF beside its
# database, and the top's beside its own. The kit's extraction rules hold
# one model, so every corner's SPEF holds the same wires.
$(VIEW_DIR)/nba_slice.gds $(VIEW_DIR)/nba_slice.v: $(VIEW_DIR)/nba_slice.%: $(SLICE_DIR)/final.odb $(SLICE_DIR)/final.%
	@mkdir -p $(dir $@)
	cp $(SLICE_DIR)/final.$* $@

$(VIEW_DIR)/nba_slice.lef: $(SLICE_DIR)/final.odb $(SLICE_DIR)/nba_slice.lef
	@mkdir -p $(dir $@)
	cp $(SLICE_DIR)/nba_slice.lef $@

$(VIEW_DIR)/nba_top.gds: $(TOP_DIR)/final.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(VIEW_DIR)/nba_top.v: $(TOP_DIR)/final.odb $(TOP_DIR)/final.v
	@mkdir -p $(dir $@)
	cp $(TOP_DIR)/final.v $@

$(foreach name,$(VIEW_NAMES),$(VIEW_DIR)/nba_slice_$(name).spef): $(SLICE_DIR)/final.odb $(SLICE_DIR)/final.spef
	@mkdir -p $(dir $@)
	cp $(SLICE_DIR)/final.spef $@

$(foreach name,$(VIEW_NAMES),$(VIEW_DIR)/nba_top_$(name).spef): $(TOP_DIR)/final.odb $(TOP_DIR)/final.spef
	@mkdir -p $(dir $@)
	cp $(TOP_DIR)/final.spef $@

$(VIEW_DIR)/nba_slice_%.lib: $(SLICE_DIR)/nba_slice_%.lib
	@mkdir -p $(dir $@)
	cp $< $@

# Top abstract
$(VIEW_WORK)/nba_top_lef.sig: $(TOP_DIR)/final.odb FORCE
	$(call signature,$(TOP_DIR)/final.odb $(VIEW_COMMON),$(PNR))

$(VIEW_DIR)/nba_top.lef: $(VIEW_WORK)/nba_top_lef.sig
	DESIGN=nba_top RESULT_DIR=$(TOP_DIR) SDC_FILE=constraints/nba_top_func.sdc $(VIEW_ENV) VIEW=lef \
	  $(PNR_RUN) -log $(VIEW_WORK)/nba_top_lef.log flow/top/views.tcl

# Top timing views
# Each corner is written in a session of its own from the routed top and
# its extraction, with the slice's view of the same corner. The constraints
# leave out the input drivers under TIMING_VIEWS.
$(VIEW_WORK)/nba_top_lib_%.sig: $(TOP_DIR)/final.odb $(SLICE_DIR)/nba_slice_%.lib FORCE
	$(call signature,$(TOP_DIR)/final.odb $(TOP_DIR)/final.spef $(SLICE_DIR)/nba_slice_$*.lib \
	  constraints/nba_top_func.sdc $(VIEW_COMMON),$(PNR) $*)

$(VIEW_DIR)/nba_top_%.lib: $(VIEW_WORK)/nba_top_lib_%.sig
	DESIGN=nba_top RESULT_DIR=$(TOP_DIR) SDC_FILE=constraints/nba_top_func.sdc $(VIEW_ENV) VIEW=lib \
	  VIEW_CORNER=$(VIEW_CORNER_$*) TIMING_VIEWS=1 $(PNR_RUN) -log $(VIEW_WORK)/nba_top_lib_$*.log flow/top/views.tcl

# Hand-off constraints
# Port budgets count from a register's clock arrival, which differs by
# corner, so each mode has a plain file for each corner. A second session
# reads the plain file, where no port may gain slack and no met port fail.
define view_sdc
$(VIEW_WORK)/$(1)_$(2)_$(3).sdc.sig: $(VIEW_DB_$(1)) $(if $(filter nba_top,$(1)),$(SLICE_DIR)/nba_slice_$(3).lib) FORCE
	$$(call signature,$(VIEW_DB_$(1)) $(VIEW_RESULT_$(1))/final.spef constraints/$(1)_$(2).sdc \
	  $(if $(filter nba_top,$(1)),$(SLICE_DIR)/nba_slice_$(3).lib) $(VIEW_COMMON),$(PNR) $(3))

$(VIEW_DIR)/$(1)_$(2)_$(3).sdc: $(VIEW_WORK)/$(1)_$(2)_$(3).sdc.sig
	DESIGN=$(1) RESULT_DIR=$(VIEW_RESULT_$(1)) SDC_FILE=constraints/$(1)_$(2).sdc $$(VIEW_ENV) VIEW=sdc \
	  VIEW_MODE=$(2) VIEW_CORNER=$$(VIEW_CORNER_$(3)) $$(PNR_RUN) -log $(VIEW_WORK)/$(1)_$(2)_$(3)_sdc.log \
	  flow/top/views.tcl

$(VIEW_WORK)/$(1)_$(2)_$(3).sdc.checked: $(VIEW_DIR)/$(1)_$(2)_$(3).sdc
	DESIGN=$(1) RESULT_DIR=$(VIEW_RESULT_$(1)) SDC_FILE=constraints/$(1)_$(2).sdc $$(VIEW_ENV) VIEW=sdc_check \
	  VIEW_MODE=$(2) VIEW_CORNER=$$(VIEW_CORNER_$(3)) $$(PNR_RUN) -log $(VIEW_WORK)/$(1)_$(2)_$(3)_sdc_check.log \
	  flow/top/views.tcl
	grep -h "^gate: sdc_plain" $(VIEW_WORK)/$(1)_$(2)_$(3)_sdc_check.log > $$@
endef

$(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(foreach name,$(VIEW_NAMES),\
	$(eval $(call view_sdc,$(level),$(mode),$(name))))))

# View check
# A wrapper registers a few of the top's ports outside the block and is
# timed twice at each corner: over both levels' netlists and extractions,
# and with the top's LEF and Liberty view placed in a larger die. Both read
# the hand-off constraints. VIEW_CHECK_TOLERANCE is derived in
# runs/views-check.rst.
VIEW_CHECK_CASE := tests/cases/view_check
VIEW_CHECK_NAMES := slow fast
VIEW_CHECK_TOLERANCE ?= 5
VIEW_CHECK_ENV = DESIGN=nba_view_check RESULT_DIR=$(VIEW_WORK) TECH_DIR=$(TECH_DIR) VIEW_DIR=$(VIEW_DIR) \
	VIEW_WORK=$(VIEW_WORK) VIEW_CHECK_CASE=$(VIEW_CHECK_CASE) TOP_RESULT_DIR=$(TOP_DIR) \
	SLICE_RESULT_DIR=$(SLICE_DIR) VIEW_CHECK_TOLERANCE=$(VIEW_CHECK_TOLERANCE) THREADS=$(THREADS)
VIEW_CHECK_INPUTS := flow/view_check.tcl flow/common.tcl $(VIEW_CHECK_CASE)/nba_view_check.v \
	$(VIEW_CHECK_CASE)/ports.tsv $(VIEW_DIR)/nba_top.lef

$(VIEW_WORK)/view_check_flat_%.tsv: $(VIEW_WORK)/nba_top_func_%.sdc.checked $(TOP_DIR)/final.odb \
	$(SLICE_DIR)/final.odb $(VIEW_CHECK_INPUTS)
	$(VIEW_CHECK_ENV) SDC_FILE=$(VIEW_DIR)/nba_top_func_$*.sdc VIEW_CHECK_SIDE=flat VIEW_CORNER=$(VIEW_CORNER_$*) \
	  $(PNR_RUN) -log $(VIEW_WORK)/view_check_flat_$*.log flow/view_check.tcl > /dev/null

# Time the views at each corner and fail on any miss, after both tables
view-check: $(foreach name,$(VIEW_CHECK_NAMES),$(VIEW_WORK)/view_check_flat_$(name).tsv $(VIEW_DIR)/nba_top_$(name).lib)
	status=0; \
	for name in $(VIEW_CHECK_NAMES); do \
	  corner=$$(case $$name in slow) echo ss;; fast) echo ff;; esac); \
	  $(VIEW_CHECK_ENV) SDC_FILE=$(VIEW_DIR)/nba_top_func_$$name.sdc VIEW_CHECK_SIDE=model VIEW_CORNER=$$corner \
	    VIEW_CHECK_LIB=$(VIEW_DIR)/nba_top_$$name.lib $(PNR_RUN) -log $(VIEW_WORK)/view_check_model_$$name.log \
	    flow/view_check.tcl > /dev/null || status=1; \
	  sed -n '/^view check at/,/^gate: view_check/p' $(VIEW_WORK)/view_check_model_$$name.log; \
	done; \
	exit $$status

# Bad view
# The sed script takes 100 ps off egress_valid's clock-to-output in a copy
# of the slow view, and the check must fail at that port.
VIEW_CHECK_BAD := $(VIEW_WORK)/nba_top_slow_bad.lib

$(VIEW_CHECK_BAD): $(VIEW_DIR)/nba_top_slow.lib $(VIEW_CHECK_CASE)/bad_view.sed
	sed -f $(VIEW_CHECK_CASE)/bad_view.sed $< > $@
	! cmp -s $< $@

test-view-check: $(VIEW_CHECK_BAD) $(VIEW_WORK)/view_check_flat_slow.tsv
	! $(VIEW_CHECK_ENV) SDC_FILE=$(VIEW_DIR)/nba_top_func_slow.sdc VIEW_CHECK_SIDE=model VIEW_CORNER=ss \
	  VIEW_CHECK_LIB=$(VIEW_CHECK_BAD) $(PNR_RUN) -log $(VIEW_WORK)/test_view_check.log flow/view_check.tcl \
	  > /dev/null 2>&1
	grep "^egress .*egress_valid" $(VIEW_WORK)/test_view_check.log
	grep -q "gate: view_check_slow failed" $(VIEW_WORK)/test_view_check.log && \
	  grep -q "^egress .*egress_valid .*miss" $(VIEW_WORK)/test_view_check.log && \
	  echo "test-view-check: the check failed at egress_valid on the bad view as expected"
