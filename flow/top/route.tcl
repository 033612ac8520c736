# Top routing

set corners_used {ss ff}
source flow/top/setup.tcl
source flow/common.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
read_checked_sdc $sdc_file
check_constraints
source $platform_dir/setRC.tcl
source $rc_file
set_dont_use $dont_use

# Route globally on M2 to M7
# Clock nets start on M4. Above the slices only M7 is free, and it runs
# north and south, so the strip carries every east-west wire.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $build/route_congestion.rpt

# Repair on routed estimates
# Port budgets count from the mean clock arrival, so the constraints are
# read again once the routed estimate has moved it.
estimate_parasitics -global_routing

# Repair slew with the test enables free
# Case analysis holds test_mode and scan_en constant, so the timer reads no
# slew on the nets that they feed, while the sign-off reads slew on every
# net. A scan enable net into eight clock gates reached 324 and 339 ps
# there against its 320 ps limit.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 25 -cap_margin 20
read_checked_sdc $sdc_file
set_propagated_clock [all_clocks]
repair_timing -setup -setup_margin [stage_margin route]
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
global_route -congestion_report_file $build/route_congestion.rpt

# Repair setup again on the new routes
# Hold buffers and the rerouted nets take a few ps from the paths that the
# first pass left at the margin.
estimate_parasitics -global_routing
read_checked_sdc $sdc_file
set_propagated_clock [all_clocks]
repair_timing -setup -setup_margin [stage_margin route]
detailed_placement
check_placement
global_route -congestion_report_file $build/route_congestion.rpt

# Judge the repair on the new global routes, at the stage's margin
estimate_parasitics -global_routing
read_checked_sdc $sdc_file
set_propagated_clock [all_clocks]
report_setup global_repaired
puts [format "slack: global_repaired setup WNS %.1f ps" [sta::worst_slack -max]]
write_endpoint_slacks $build/route_endpoints.tsv
gate_slack route

# Route in detail
# The router counts the outside of the notch as an obstruction, so the
# pins on the notch's walls and ceiling keep about 1,260 markers that no
# wire mends, and it never reaches zero by its own count. The route stops
# after eight rounds, and check_drc below judges the result.
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7 \
  -droute_end_iter 8

# Keep the routed database before the gates, for a look at what they stop
write_db $build/route_unchecked.odb
gate_routing

# Report on the sign-off's extraction; the eco stage repairs what misses
# The netlist is the one that the global estimate timed, so the two
# compare the wire models alone.
extract_for_timing $build/route.spef
read_checked_sdc $sdc_file
set_propagated_clock [all_clocks]
puts [format "slack: detailed setup WNS %.1f ps" [sta::worst_slack -max]]
foreach corner {ss ff} {
  puts "route: setup and hold at $corner"
  report_checks -path_delay min_max -corner $corner -format slack_only -digits 1
}
report_setup route

# Save
write_db $build/route.odb
write_def $build/route.def
