# Simulation checks

SIM_DIR ?= build/sim
SIM_SEED ?= 1
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v) $(CELL_MODEL_DIR)/empty.v
MACRO_MODELS := $(wildcard rtl/macros/*.sv)
GATE_SIM = $(SIM_RUN) -nospecify --timescale 1ps/1ps --seed $(SIM_SEED) $(addprefix -v ,$(CELL_MODELS))

.PHONY: scan-slice-check test-scan-check four-state-check test-four-state-check

# Scan shift through a routed netlist
# Any netlist can be given, with its chain count and length. The slice's
# one chain must pass every scan flop of its netlist, and the period is the
# shift constraint's.
# Each scan flop drives the next from its inverted output, so a chain
# inverts once a flop unless SCAN_INVERT says otherwise.
SCAN_NETLIST ?= $(SLICE_DIR)/final.v
SCAN_TOP ?= nba_slice
SCAN_CHAINS ?= 1
SCAN_LENGTH ?= $(shell grep -c '^ *SDFH' $(SCAN_NETLIST) 2>/dev/null)
SCAN_INVERT ?= $(shell expr $(SCAN_LENGTH) % 2)
SCAN_PERIOD ?= 10000
SCAN_BROKEN_FLOP ?= 4000
SCAN_BENCH := tests/scan_shift_tb.sv
SCAN_RUN = $(GATE_SIM) --top scan_shift_tb +define+SCAN_TOP=$(SCAN_TOP) \
	-G CHAINS=$(SCAN_CHAINS) -G LENGTH=$(SCAN_LENGTH) -G INVERT=$(SCAN_INVERT) -G PERIOD=$(SCAN_PERIOD) $(MACRO_MODELS)

scan-slice-check: $(SCAN_NETLIST) $(SCAN_BENCH) scripts/sim_netlist.py
	@mkdir -p $(SIM_DIR)
	python3 scripts/sim_netlist.py $(SCAN_NETLIST) $(SIM_DIR)/scan_netlist.v
	$(SCAN_RUN) $(SIM_DIR)/scan_netlist.v $(SCAN_BENCH) 2>&1 | tee $(SIM_DIR)/scan_shift.log

# Broken chain
# A copy of the netlist with one scan input tied low must fail the check.
test-scan-check: $(SCAN_NETLIST) $(SCAN_BENCH) scripts/sim_netlist.py
	@mkdir -p $(SIM_DIR)
	python3 scripts/sim_netlist.py $(SCAN_NETLIST) $(SIM_DIR)/scan_broken.v --tie-scan-input $(SCAN_BROKEN_FLOP)
	! $(SCAN_RUN) $(SIM_DIR)/scan_broken.v $(SCAN_BENCH) > $(SIM_DIR)/scan_broken.log 2>&1
	grep -q "scan_shift: FAIL" $(SIM_DIR)/scan_broken.log
	@grep -m 1 "filled after" $(SIM_DIR)/scan_broken.log
	@echo "test-scan-check: the broken chain failed as expected"

# Four-state reset of the top
# The RTL runs from X with idle inputs. The clock gate is the kit's cell,
# so its model comes with the sources.
TOP_ALL_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RESET_BENCH := tests/four_state_reset_tb.sv
RESET_RUN = $(GATE_SIM) --top four_state_reset_tb $(TOP_ALL_RTL) $(MACRO_MODELS)

four-state-check: $(TOP_ALL_RTL) $(RESET_BENCH)
	@mkdir -p $(SIM_DIR)
	$(RESET_RUN) $(RESET_BENCH) 2>&1 | tee $(SIM_DIR)/four_state.log

# Checks before the reset acts
# Sampling from the first cycle, before the synchronizers pass the reset,
# must find unknown outputs.
test-four-state-check: $(TOP_ALL_RTL) $(RESET_BENCH)
	@mkdir -p $(SIM_DIR)
	! $(RESET_RUN) -G CHECK_FROM=1 $(RESET_BENCH) > $(SIM_DIR)/four_state_early.log 2>&1
	grep -q "four_state: FAIL" $(SIM_DIR)/four_state_early.log
	@grep -m 3 "is unknown" $(SIM_DIR)/four_state_early.log
	@echo "test-four-state-check: the early check failed as expected"

# Routed top with its slices
# Both netlists are copied for the simulator, and the top's eight slices
# share the one slice module. Each check copies them into a folder of its
# own, because make -j runs the checks side by side and one read the other's
# half-written copy.
TOP_SIM_NETLIST ?= build/nba_top/final.v
SLICE_SIM_NETLIST ?= $(SLICE_DIR)/final.v
TOP_SHIFT_SDC := constraints/nba_top_shift.sdc
NETLIST_DIR = $(SIM_DIR)/$@
TOP_SIM_FILES = $(MACRO_MODELS) $(NETLIST_DIR)/top_netlist.v $(NETLIST_DIR)/slice_netlist.v

.PHONY: scan-top-check test-scan-top-check four-state-netlist-check test-four-state-netlist-check

define copy_top_netlists
	@mkdir -p $(NETLIST_DIR)
	python3 scripts/sim_netlist.py $(TOP_SIM_NETLIST) $(NETLIST_DIR)/top_netlist.v
	python3 scripts/sim_netlist.py $(SLICE_SIM_NETLIST) $(NETLIST_DIR)/slice_netlist.v
endef

# Scan shift through the top's chains
# Each chain's length and parity are traced through both netlists, and the
# period is read from the top's shift constraints.
SCAN_TOP_BROKEN_FLOP ?= 5000
SCAN_TOP_TRACE = python3 scripts/scan_chains.py --top nba_top --sdc $(TOP_SHIFT_SDC)
SCAN_TOP_RUN = $(GATE_SIM) --top scan_shift_tb -f $(NETLIST_DIR)/scan_chains.f

scan-top-check: $(TOP_SIM_NETLIST) $(SLICE_SIM_NETLIST) $(SCAN_BENCH) scripts/sim_netlist.py scripts/scan_chains.py
	$(copy_top_netlists)
	$(SCAN_TOP_TRACE) $(TOP_SIM_NETLIST) $(SLICE_SIM_NETLIST) --options $(NETLIST_DIR)/scan_chains.f
	$(SCAN_TOP_RUN) $(TOP_SIM_FILES) $(SCAN_BENCH) 2>&1 | tee $(SIM_DIR)/scan_top.log

# Broken top chain
# One scan input of the top is tied low. The trace must find no path on
# that chain, and the bench, given the intact lengths, must fail.
test-scan-top-check: $(TOP_SIM_NETLIST) $(SLICE_SIM_NETLIST) $(SCAN_BENCH) scripts/sim_netlist.py scripts/scan_chains.py
	$(copy_top_netlists)
	$(SCAN_TOP_TRACE) $(TOP_SIM_NETLIST) $(SLICE_SIM_NETLIST) --options $(NETLIST_DIR)/scan_chains.f
	python3 scripts/sim_netlist.py $(TOP_SIM_NETLIST) $(NETLIST_DIR)/top_netlist.v --tie-scan-input $(SCAN_TOP_BROKEN_FLOP)
	! $(SCAN_TOP_TRACE) $(NETLIST_DIR)/top_netlist.v $(SLICE_SIM_NETLIST) --options $(NETLIST_DIR)/scan_broken.f \
	  > $(SIM_DIR)/scan_top_trace_broken.log 2>&1
	grep "scan_chains: FAIL: .*no scan path" $(SIM_DIR)/scan_top_trace_broken.log
	! $(SCAN_TOP_RUN) $(TOP_SIM_FILES) $(SCAN_BENCH) > $(SIM_DIR)/scan_top_broken.log 2>&1
	grep -q "scan_shift: FAIL" $(SIM_DIR)/scan_top_broken.log
	@grep "does not shift" $(SIM_DIR)/scan_top_broken.log
	@echo "test-scan-top-check: the broken chain failed as expected"

# Four-state reset of the routed top
RESET_NETLIST_RUN = $(GATE_SIM) --top four_state_reset_tb -G CHECK_SCAN_OUT=0 rtl/nba_pkg.sv $(TOP_SIM_FILES)

four-state-netlist-check: $(TOP_SIM_NETLIST) $(SLICE_SIM_NETLIST) $(RESET_BENCH) scripts/sim_netlist.py
	$(copy_top_netlists)
	$(RESET_NETLIST_RUN) $(RESET_BENCH) 2>&1 | tee $(SIM_DIR)/four_state_netlist.log

# Netlist checks before the reset acts
test-four-state-netlist-check: $(TOP_SIM_NETLIST) $(SLICE_SIM_NETLIST) $(RESET_BENCH) scripts/sim_netlist.py
	$(copy_top_netlists)
	! $(RESET_NETLIST_RUN) -G CHECK_FROM=1 $(RESET_BENCH) > $(SIM_DIR)/four_state_netlist_early.log 2>&1
	grep -q "four_state: FAIL" $(SIM_DIR)/four_state_netlist_early.log
	@grep -m 3 "is unknown" $(SIM_DIR)/four_state_netlist_early.log
	@echo "test-four-state-netlist-check: the early check failed as expected"

# Clock gates and memory enables
# The monitor is bound into every nba_slice of the unchanged testbenches.
# Each run must pass and print one summary line for each slice it holds,
# so a monitor that was never bound fails the run too.
GATE_CHECK_DIR ?= $(SIM_DIR)/gate_check
GATE_CHECK_SLICE ?= rtl/nba_slice.sv
GATE_MONITOR := tests/clock_gate_monitor.sv
GATE_SLICE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/nba_slice.json"))["files"]))')
GATE_SLICE_TESTS := $(shell python3 -c 'import json; print(" ".join(p.replace(" ", ",") for p in json.load(open("designs/nba_slice.json"))["bench"]["plusargs"]))')
GATE_TOP_TESTS ?= +test=workload +test=domain_resets
GATE_CHECK_RUN = $(GATE_SIM) --threads 1 --build-threads 1 $(MACRO_MODELS) tb/nba_model_pkg.sv

.PHONY: gate-check test-gate-check

# Run each test of one bench, $(1), on the sources $(2) with the tests $(3),
# and expect $(4) summary lines. A test's plusargs are joined by commas.
define gate_check_bench
	@for test in $(3); do \
	  plusargs=$$(echo $$test | tr , ' '); \
	  log=$(GATE_CHECK_DIR)/$(1)_$$(echo $$test | sed 's/+test=//; s/[^a-z0-9]\+/_/g').log; \
	  if $(GATE_CHECK_RUN) --top $(1) $(2) tb/$(1).sv $(GATE_MONITOR) $$plusargs > $$log 2>&1 && \
	     [ $$(grep -c '^clock_gate_monitor: .* memories rested' $$log) -eq $(4) ]; then \
	    echo "gate-check: $(1) $$plusargs passed"; \
	  else \
	    echo "gate-check: $(1) $$plusargs FAILED ($$log)"; \
	    echo $$log >> $(GATE_CHECK_DIR)/failed; \
	  fi; \
	done
endef

gate-check: $(GATE_SLICE_RTL) $(TOP_ALL_RTL) $(GATE_CHECK_SLICE) $(GATE_MONITOR) tb/nba_slice_tb.sv tb/nba_top_tb.sv
	@rm -rf $(GATE_CHECK_DIR) && mkdir -p $(GATE_CHECK_DIR)
	$(call gate_check_bench,nba_slice_tb,$(patsubst rtl/nba_slice.sv,$(GATE_CHECK_SLICE),$(GATE_SLICE_RTL)),$(GATE_SLICE_TESTS),1)
	$(call gate_check_bench,nba_top_tb,$(patsubst rtl/nba_slice.sv,$(GATE_CHECK_SLICE),$(TOP_ALL_RTL)),$(GATE_TOP_TESTS),8)
	@grep -h 'clock_gate_monitor: ' $(GATE_CHECK_DIR)/*.log | grep -v 'memories rested' | head -n 3 || true
	@if [ -s $(GATE_CHECK_DIR)/failed ]; then \
	  echo "gate-check: FAIL, $$(wc -l < $(GATE_CHECK_DIR)/failed) of $$(ls $(GATE_CHECK_DIR)/*.log | wc -l) runs failed"; exit 1; \
	fi
	@echo "gate-check: PASS, $$(ls $(GATE_CHECK_DIR)/*.log | wc -l) runs, every clock gate open in reset and closed at least once, every memory at rest at least once"

# Bad slice RTL
# Each copy of the slice changes one enable and must fail the check with
# the monitor's message. The unchanged RTL runs first and must pass.
GATE_BAD_DIR := $(SIM_DIR)/gate_bad

# Copy the slice as $(1) with the edit $(2), and expect the message $(3).
define gate_check_bad
	@mkdir -p $(GATE_BAD_DIR)
	sed "$(2)" rtl/nba_slice.sv > $(GATE_BAD_DIR)/$(1).sv
	[ $$(diff rtl/nba_slice.sv $(GATE_BAD_DIR)/$(1).sv | grep -c '^>') -eq 1 ]
	! $(MAKE) --no-print-directory gate-check GATE_CHECK_SLICE=$(GATE_BAD_DIR)/$(1).sv \
	  GATE_CHECK_DIR=$(GATE_BAD_DIR)/$(1) > $(GATE_BAD_DIR)/$(1).log 2>&1
	@grep "gate-check: FAIL" $(GATE_BAD_DIR)/$(1).log
	@grep -h -F "$(3)" $(GATE_BAD_DIR)/$(1)/*.log | sed -n 1p
	@echo "test-gate-check: $(1) failed as expected, with the monitor's message in" \
	  "$$(grep -l -F "$(3)" $(GATE_BAD_DIR)/$(1)/*.log | wc -l) runs"
endef

test-gate-check: gate-check
	$(call gate_check_bad,engine_reset,s/(engine_enable || slice_reset)/(engine_enable)/,u_engine_gate has enable)
	$(call gate_check_bad,systolic_open,s/(systolic_enable || slice_reset)/(1'b1)/,gate u_systolic_gate never closed)
	$(call gate_check_bad,score_enabled,s/\.enable *(score_enable)/.enable (1'b1)/,memory u_score_tile enabled in every cycle)
