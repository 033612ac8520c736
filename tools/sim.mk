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
