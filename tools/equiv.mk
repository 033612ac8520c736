# Equivalence of the routed netlists

EQUIV_SCRIPT := tools/equiv.tcl
EQUIV_REMOVED := scan_out
EQUIV_HELD := scan_en 0 test_mode 0
EQUIV_BUDGET := 300
EQUIV_BOX_PINS_nba_top := nba_slice/scan_in

# The slice's result FIFO has 15 entries, and the RTL reads x past the last
# one, which no state after reset reaches. The slice's RTL job therefore
# takes an x of the RTL as any value.
EQUIV_GOLDEN_X_nba_slice := dont_care
EQUIV_GOLDEN_X_nba_top := free

# design, result folder, set-up folder, design file, sources
equiv_run = EQUIV_REMOVED="$(EQUIV_REMOVED)" EQUIV_HELD="$(EQUIV_HELD)" EQUIV_BUDGET=$(EQUIV_BUDGET) \
	EQUIV_BOX_PINS="$(EQUIV_BOX_PINS_$(1))" EQUIV_GOLDEN_X=$(EQUIV_GOLDEN_X_$(1)) THREADS=$(THREADS) \
	tclsh $(EQUIV_SCRIPT) $(1) $(2) $(3) $(4) $(5)

.PHONY: equiv-slice equiv-top test-equiv-slice test-equiv-top

equiv-slice: $(SLICE_DIR)/final.odb
	$(call equiv_run,nba_slice,$(SLICE_DIR),$(TECH_DIR),designs/nba_slice.json,$(SLICE_RTL))

# The top's folder is set after this file is read, so its prerequisites are
# expanded a second time.
.SECONDEXPANSION:
equiv-top: $$(TOP_DIR)/final.odb
	$(call equiv_run,nba_top,$(TOP_DIR),$(TOP_DIR)/tech,design.json,$(TOP_RTL))

# Changed gate
# A copy of the netlist with one gate before a register changed must fail
# both jobs with a difference, not merely with no answer.
# design, result folder, set-up folder, design file, sources, swap
define equiv_test
	@mkdir -p $(2)/equiv_bad
	tclsh tests/cases/equiv_swap_gate.tcl $(2)/final.v $(2)/equiv_bad/final.v $(6)
	! EQUIV_NETLIST=$(2)/equiv_bad/final.v EQUIV_WORK=$(2)/equiv_bad/equiv \
	  $(call equiv_run,$(1),$(2),$(3),$(4),$(5)) > $(2)/equiv_bad/equiv.log 2>&1
	grep "^equiv: .* exit" $(2)/equiv_bad/equiv.log
	grep -q "^equiv: layout exit 1 " $(2)/equiv_bad/equiv.log
	grep -q "^equiv: rtl exit 1 " $(2)/equiv_bad/equiv.log
endef

# An AND before one of the top's registers becomes an OR.
test-equiv-top: $$(TOP_DIR)/final.odb tests/cases/equiv_swap_gate.tcl
	$(call equiv_test,nba_top,$(TOP_DIR),$(TOP_DIR)/tech,design.json,$(TOP_RTL),AND2x2 OR2x2)
	@echo "test-equiv-top: both jobs found the changed gate as expected"

# A sum bit of a dot engine's adder tree is inverted.
test-equiv-slice: $(SLICE_DIR)/final.odb tests/cases/equiv_swap_gate.tcl
	$(call equiv_test,nba_slice,$(SLICE_DIR),$(TECH_DIR),designs/nba_slice.json,$(SLICE_RTL),XOR2x1 XNOR2x1 '*u_dot_engine.partial_sum*')
	@echo "test-equiv-slice: both jobs found the changed gate as expected"
