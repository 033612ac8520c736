# Slice placement

source flow/common.tcl
source flow/scan.tcl
open_stage scan
read_constraints 1

# Keep repairing what can close
# Setup repair goes on with the other ends where a path cannot meet, so
# that one hopeless port path does not starve the rest. The setting is
# kept in the database for the later stages.
set_opt_config -close_reachable 1

# Place globally
# The standard cells fill about 40% of the free rows; a target density
# of 0.6 keeps related logic close without crowding the canyon.
set density 0.6
global_placement -timing_driven -density $density

# Stitch the scan chain
# Strips of 20 rows give short links and about 50 crossings of the slice.
set block [ord::get_db_block]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / [$block getDbUnitsPerMicron]}]
scan_stitch scan_in scan_out [expr {20 * $row_height}]

# Buffer the ports
# Every switching port needs a buffer of its own at sign-off. Test mode is
# held by case analysis, which buffer_ports passes over, so it gets one by
# hand.
buffer_ports -inputs -outputs
insert_buffer -buffer_cell $buffer_cell -net test_mode -buffer_name test_mode_buffer -net_name test_mode_buffered
global_placement -incremental -timing_driven -density $density
check_constraints

# Repair slew, load and fanout
# The scan enable is timed from here on, so its tree is built for speed.
# Test mode stays held by case analysis, so its buffers need the repair
# that also covers held nets.
estimate_parasitics -placement
repair_design_held
report_area repaired

# Repair setup
repair_timing -setup -setup_margin [stage_margin place]
report_area timed

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report
estimate_parasitics -placement
report_slack placed
write_endpoint_slacks $result_dir/place_endpoints.tsv
gate_slack place
report_area placed
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pins fanout} \
  > $result_dir/place_paths.txt
report_checks -path_delay min -group_path_count 5 > $result_dir/place_hold.txt
write_failing_paths $result_dir/place_failing.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $result_dir/place_electrical.txt
report_cell_usage > $result_dir/place_cells.txt

save_stage place
write_def $result_dir/placed.def
