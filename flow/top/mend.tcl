# Top notch mend and hold padding

set corners_used {ss ff}
source flow/top/setup.tcl
source flow/common.tcl
read_db $build/eco.odb
set ::clock_tree_built 1
read_checked_sdc $sdc_file
check_constraints
source $platform_dir/setRC.tcl
source $rc_file
set_dont_use $dont_use
set_cut_resistance
source $::env(ROUTE_PROCS)

# Mend M1 notches over cells' V0 cuts
# The router widened two pins' M1 on one side above and below a cut on the
# release's top, which broke V0.M1.AUX.3 at sign-off (run release-1.0).
# Each notched cell moves by a site, with the cells that abut it on that
# side, and their nets are routed again.
set route_args {-bottom_routing_layer M1 -top_routing_layer M7 -droute_end_iter 8}
source flow/m1_notch.tcl
set notches [mend_m1_notches $route_args $build/notch_check.rpt]
gate m1_notches [expr {[llength $notches] == 0}] "[llength $notches] M1 notches over a cut remain"

# Check the route again
gate_routing

# Pad hold by threshold flavour on extracted wires
# The constraints are read as written, with the port budgets from the mean
# clock arrival on these wires, as at sign-off. The repair left 98 row
# inputs of the slices under 4 ps of hold at FF on the release's top, one
# of them 0.3 ps, which missed by 0.26 ps in shift mode at sign-off, whose
# mean clock arrival lay 0.7 ps earlier (run release-1.0). The target of
# 3 ps covers that, and the setup floor is the routed-repair margin.
source flow/hold_vt.tcl
extract_for_timing $build/mend_hold.spef
read_checked_sdc $sdc_file
set_propagated_clock [all_clocks]
set hold_left [pad_hold_by_vt 3 [stage_margin routed_repair] ff]

# Report on extracted wires
extract_for_timing $build/mend.spef
foreach corner {ss ff} {
  puts "mend: setup and hold at $corner"
  report_checks -path_delay min_max -corner $corner -format slack_only -digits 1
}
report_setup mend
report_check_types -max_slew -max_capacitance -violators

# Save
write_db $build/mend.odb
