# Top clock tree

set corners_used {ss ff}
source flow/top/setup.tcl
source flow/common.tcl
read_db $build/place.odb
read_checked_sdc $sdc_file
source $platform_dir/setRC.tcl
source $rc_file
set_dont_use $dont_use

# Build the tree
# The slice models carry their own clock latency, which the builder balances
# against, so each slice's clock pin is reached early by that much. The
# tree that flow/top/cts_designed.tcl builds from the data flow (make
# TOP_TREE=designed) balances the slices to within 4 ps, but spreads the
# top's registers over 114 ps and broke the port registers' skew limit
# at sign-off, so the flow keeps this one (runs/top-clock-tree.rst).
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr none

# Read constraints again behind the tree
# Port budgets count from the mean clock arrival, which exists only now.
estimate_parasitics -placement
set ::clock_tree_built 1
read_checked_sdc $sdc_file
set_propagated_clock [all_clocks]
check_constraints

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin [stage_margin cts]
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

# Report
estimate_parasitics -placement
report_clock_skew
report_clock_latency
foreach corner {ss ff} {
  puts "cts: setup and hold at $corner"
  report_checks -path_delay min_max -corner $corner -format slack_only -digits 1
}
report_setup cts
report_checks -path_delay max -group_path_count 5 -format end -corner ss > $build/cts_setup_ends.txt
report_checks -path_delay min -group_path_count 5 -format end -corner ff > $build/cts_hold_ends.txt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -corner ss > $build/cts_paths.txt
write_endpoint_slacks $build/cts_endpoints.tsv
gate_slack cts

# Save
write_db $build/cts.odb
write_def $build/cts.def
