# Top timing repair on the routed layout

set corners_used {ss ff}
source flow/top/setup.tcl
source flow/common.tcl
read_db $build/route.odb
set ::clock_tree_built 1
read_checked_sdc $sdc_file
check_constraints

# Tighten the core inputs for the repair
# The sign-off's heavier extraction puts the mean clock arrival, from which
# the input budgets count, about 21 ps later than the flow's. The repair
# therefore sees the row, ingress and egress inputs 25 ps later than the
# constraints give them. The final stage times the constraints as written.
set core_mean [at_mean_arrival core_clk]
set_input_delay {*}$core_mean -max 335 [get_ports {row_valid* row_last* row_data*}]
set_input_delay {*}$core_mean -max 300 [get_ports {ingress_valid ingress_data* ingress_user egress_ready}]
source $platform_dir/setRC.tcl
source $rc_file
set_dont_use $dont_use

# Repair on extracted wires
# The hook extracts, changes cells, routes the changed nets again and keeps
# a round only where it gains. Setup aims 20 ps past zero, because the
# sign-off's heavier extraction puts the mean clock arrival, from which the
# port budgets count, about 18 ps later than the flow's, and the row inputs
# that met by 3 ps in the flow missed by 15 ps at sign-off. Hold keeps the
# 5 ps margin of the earlier stages. Slew and load keep a margin of a quarter and a fifth,
# because the sign-off's slow extraction reads long wires about a fifth
# heavier than the flow's: without it three test enable pins of ring-stop
# clock gates ended up to 34 ps over the 320 ps slew limit at sign-off.
# The router stops after the route stage's eight rounds.
set eco_setup_margin 20
set eco_hold_margin 5
set eco_extract_args [list -ext_model_file $rcx_rules]
set eco_design_args {-slew_margin 25 -cap_margin 20}
set eco_route_args {-bottom_routing_layer M1 -top_routing_layer M7 -droute_end_iter 8}
set_cut_resistance
source $::env(ECO_HOOK)

# Check the route again
gate_routing

# Report on extracted wires
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/eco.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/eco.spef
}
foreach corner {ss ff} {
  puts "eco: setup and hold at $corner"
  report_checks -path_delay min_max -corner $corner -format slack_only -digits 1
}
report_setup eco

# Save
write_db $build/eco.odb
