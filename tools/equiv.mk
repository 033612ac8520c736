# Equivalence of the routed slice

EQUIV_SCRIPT := tools/equiv.tcl
EQUIV_REMOVED := scan_out
EQUIV_HELD := scan_en 0 test_mode 0
EQUIV_BUDGET := 600

.PHONY: equiv-slice

equiv-slice: $(SLICE_DIR)/final.odb
	EQUIV_REMOVED="$(EQUIV_REMOVED)" EQUIV_HELD="$(EQUIV_HELD)" EQUIV_BUDGET=$(EQUIV_BUDGET) THREADS=$(THREADS) \
	  tclsh $(EQUIV_SCRIPT) nba_slice $(SLICE_DIR) $(TECH_DIR) $(SLICE_RTL)
