# Slice routing

source flow/common.tcl
open_stage cts {ss ff}
time_with_tree 1
check_constraints

# Set routing layers
# Signals use M2-M6 and clocks M4-M6; M1 carries only cell pins and rails.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# Route globally
global_route -congestion_report_file $result_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
time_with_tree 1
report_slack global

# Repair on global routes
# Test mode is held by case analysis, so its tree is repaired only by the
# repair that also covers held nets. Placement buffers it, but the estimates there are
# short of the routed wires.
repair_design_held
repair_timing -setup -setup_margin [stage_margin route]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 6
set_dont_use $hold_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Repair setup again on the rerouted nets
# Hold buffers and the incremental routes take a few ps from the paths that
# the first pass left at the margin.
repair_timing -setup -setup_margin [stage_margin route]
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_slack global_repaired
report_area global_repaired
write_endpoint_slacks $result_dir/route_endpoints.tsv
gate_slack route

# Route in detail
detailed_route -output_drc $result_dir/route_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers 1] -verbose 1

# Time the same netlist on extracted wires, against the global estimate
extract_for_timing $result_dir/route_detailed.spef
time_with_tree 1
report_slack detailed

# Repair on extracted wires
# Routed clock wires differ from their estimate, which spreads the tree,
# so it is evened out first. The estimates also miss some hold at the
# SRAM pins and ports, so the routed layout is extracted exactly and
# repaired with the same 6 ps of hold in hand.
set route_args [list -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1]]
set extract_args [list -ext_model_file $rcx_rules -exact]
set_cut_resistance
even_clock_tree -max_skew 25 -extract_args $extract_args -route_args $route_args
unset_dont_use $hold_cells
repair_on_extraction -setup_margin [stage_margin routed_repair] -hold_margin 6 -extract_args $extract_args -route_args $route_args
set_dont_use $hold_cells

# Check routing, and slack on the sign-off's extraction
gate_routing
extract_for_timing $result_dir/route.spef
time_with_tree 1
report_slack routed
report_area routed
gate_slack routed

save_stage route
