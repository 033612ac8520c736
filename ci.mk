# Continuous integration

SIGNOFF := signoff
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS := $(wildcard $(KIT_LEF)/asap7sc7p5t_28_*_1x_220121a.lef) $(wildcard $(KIT_LEF)/asap7sc7p5t_DFF*.lef)
MACRO_LEFS := $(wildcard $(KIT_LEF)/fakeram*.lef)

.PHONY: ci ci-function ci-flow ci-early ci-checks ci-equiv

ci: ci-function ci-flow ci-early ci-checks ci-equiv

# RTL, testbenches and mutants at both levels
ci-function:
	$(SIGNOFF) run signoff/nba_slice.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_slice_function
	$(SIGNOFF) run signoff/nba_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top_function
	$(MAKE) test-gate-check

# Full-size flow at both levels
# The top reads the slice's views, which exist only once the slice has run,
# so the two levels run one after the other, each to its GDS.
ci-flow:
	$(MAKE) final-slice views-slice
	$(MAKE) test-gates test-gates-top
	$(MAKE) final-top

# Constraints and taps on the placed layouts
ci-early: ci-flow
	$(SIGNOFF) run signoff/nba_slice.toml --early $(SLICE_DIR)/placed.def --out build/signoff/ci_slice_early
	$(SIGNOFF) run signoff/nba_top.toml --early $(TOP_DIR)/placed.def --out build/signoff/ci_top_early

# Floorplan, scan and Vt targets of the placed layouts, and Vt of the final ones
ci-checks: ci-flow
	python3 scripts/check_floorplan.py $(SLICE_DIR)/placed.def --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --settings $(TECH_DIR)/tech.tcl flow/slice/*.tcl --chains 1
	python3 scripts/check_floorplan.py $(TOP_DIR)/placed.def --lef $(CELL_LEFS) $(MACRO_LEFS) $(SLICE_DIR)/nba_slice.lef \
	  --settings flow/top/*.tcl --chains 8
	python3 scripts/vt_share.py $(SLICE_DIR)/placed.def
	python3 scripts/vt_share.py $(TOP_DIR)/placed.def
	$(MAKE) vt-share
	$(MAKE) scan-slice-check four-state-check test-abstract-pins test-memory-check test-m1-notch
	$(MAKE) scan-top-check four-state-netlist-check

# Routed levels against their RTL
# The proofs run after the layout checks, so that a proof left open
# within its budget does not hide their results. Each level's changed-gate
# test must fail.
ci-equiv: ci-flow ci-early ci-checks
	$(MAKE) equiv-slice equiv-top
	$(MAKE) test-equiv-slice test-equiv-top

# Whole sign-off of every level, outside CI
# Each level is rebuilt to GDS and judged whole. The top is judged with the
# slice's views and needs the slice's run to pass, so its own run comes
# last; its layout and checks run beside the slice's sign-off. Each part is
# checked for memory and swap before it starts, against its own need: the
# layouts and the slice's sign-off peaked at 26.0 GB, and the top's whole
# run at 56.0 GB of memory and swap, its own process at 43.9 GB (run
# signoff-memory, runs/signoff-memory.rst). At -j 4 without swap, the
# top's run was killed with its own process at 46.3 GB. Where memory and
# swap are short and make runs as root, the check adds a swap file of the
# shortfall plus 8 GB at SWAP_FILE for that part, and removes it after,
# passed or not; with SWAP_FILE empty, or where no swap can be added, it
# stops with its message.
LAYOUT_SIGNOFF_GB := 30
TOP_SIGNOFF_GB := 57
SWAP_FILE ?= /var/tmp/nba-signoff.swap
CHECK_MEMORY := python3 scripts/check_memory.py
LAYOUT_MEMORY_CHECK = $(CHECK_MEMORY) --need-gb $(LAYOUT_SIGNOFF_GB) --run "the layouts and the slice's sign-off" \
  $(if $(SWAP_FILE),--add-swap $(SWAP_FILE))
TOP_MEMORY_CHECK = $(CHECK_MEMORY) --need-gb $(TOP_SIGNOFF_GB) --run "the top's whole sign-off run" \
  $(if $(SWAP_FILE),--add-swap $(SWAP_FILE))
REMOVE_SWAP = $(if $(SWAP_FILE),$(CHECK_MEMORY) --remove-swap $(SWAP_FILE),true)

.PHONY: signoff signoff-slice signoff-top-layout signoff-top test-memory-check
signoff:
	$(LAYOUT_MEMORY_CHECK)
	status=0; $(MAKE) final-slice views-slice && $(MAKE) -j2 signoff-slice signoff-top-layout || status=$$?; \
	  $(REMOVE_SWAP); exit $$status
	$(MAKE) signoff-top

signoff-top:
	$(TOP_MEMORY_CHECK)
	status=0; $(SIGNOFF) run signoff/nba_top.toml -j 12 || status=$$?; $(REMOVE_SWAP); exit $$status

signoff-slice:
	$(SIGNOFF) run signoff/nba_slice.toml
	$(MAKE) equiv-slice scan-slice-check four-state-check vt-share-slice

signoff-top-layout:
	$(MAKE) final-top
	$(MAKE) equiv-top scan-top-check four-state-netlist-check flat-timing clock-report rc-fit-top vt-share-top

# SLVT share of each level's final layout
# Every stage after placement repairs with SLVT cells too, so the share
# is judged on the routed, repaired and filled DEF.
.PHONY: vt-share vt-share-slice vt-share-top
vt-share: vt-share-slice vt-share-top

vt-share-slice: $(SLICE_DIR)/final.odb scripts/vt_share.py
	python3 scripts/vt_share.py $(SLICE_DIR)/final.def

vt-share-top: $(TOP_DIR)/final.def scripts/vt_share.py
	python3 scripts/vt_share.py $(TOP_DIR)/final.def

# The check must stop on a machine without swap, and where it can't add
# the swap that it is short of.
test-memory-check:
	! $(CHECK_MEMORY) --need-gb $(TOP_SIGNOFF_GB) --run test --meminfo tests/cases/memory/meminfo_small >/dev/null 2>&1
	! $(CHECK_MEMORY) --need-gb $(TOP_SIGNOFF_GB) --run test --meminfo tests/cases/memory/meminfo_small \
	  --add-swap /proc/nba-no-such-folder/nba.swap > build/test-memory-check.log 2>&1
	grep -q "could not add swap" build/test-memory-check.log
	@echo "test-memory-check: the check stopped on a machine without swap, and where it could not add swap, as expected"

# Pictures for the documents
# The committed pictures in doc/images are made here from the flow's own.
.PHONY: pictures
pictures: $(SLICE_DIR)/final.png $(TOP_DIR)/placed.png $(TOP_DIR)/final.png
	convert $(SLICE_DIR)/final.png -resize 240x -colors 64 -strip PNG8:doc/images/nba_slice_final.png
	convert $(TOP_DIR)/placed.png -resize 480x -colors 64 -strip PNG8:doc/images/nba_top_placed.png
	convert $(TOP_DIR)/final.png -resize 640x -colors 64 -strip PNG8:doc/images/nba_top_final.png
