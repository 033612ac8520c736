# Slice clock tree

source flow/common.tcl
open_stage place {ss ff}
read_constraints 1

# Build the tree
# Skew is bounded, because port registers must stay within 30 ps of the
# mean clock arrival. The SRAM clock pins stay on the net: the tree
# builder takes them as sinks of the register tree, within a few ps of
# the registers' latency, whereas hanging them on leaf nets afterwards
# left long leaf wires and 170 ps of skew.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew 25 -apply_ndr none

# Time with the tree
estimate_parasitics -placement
time_with_tree 1
check_constraints
report_clock_skew
report_slack tree

# Repair setup, then hold
# Hold is repaired with 6 ps in hand, because the slice reads worse in the
# top's flat timing than alone. The hold cells are freed for it alone.
repair_timing -setup -setup_margin [stage_margin cts]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 6
set_dont_use $hold_cells
report_area repaired

# Legalize and even out the tree
# Repair moves clock sinks and resizes tree cells, so the tree is evened
# out once more against the same skew bound.
detailed_placement
even_clock_tree -max_skew 25
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_slack cts
write_endpoint_slacks $result_dir/cts_endpoints.tsv
gate_slack cts
report_area cts
report_clock_skew
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $result_dir/cts_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $result_dir/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $result_dir/cts_electrical.txt

save_stage cts
