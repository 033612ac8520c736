# Tool commands

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# Place and route
PNR := laypnr
PNR_RUN = $(PNR) -no_init -no_splash -exit -threads $(THREADS)
ECO_HOOK := tools/eco.tcl
ROUTE_PROCS := tools/route_procs.tcl
# The layout tool's own commands under plain names, for every layout script
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# Simulation
SIM := poppy
SIM_RUN = $(SIM) sim

# Equivalence
EQUIV := eqcheck
EQUIV_RUN = $(EQUIV) --config

include tools/equiv.mk
include tools/sim.mk
