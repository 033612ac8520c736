# Slice final views

source flow/common.tcl
open_stage route {ss ff}

# Fill the rows
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supplies
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Write the layout
# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage final
write_def $result_dir/final.def
write_verilog $result_dir/final.v
write_layout_gds -tech $klayout_tech -cells $cell_gds -allow_empty {fakeram.*} $result_dir/final.gds

# Write the abstract
# Shapes within 2 um of the edge stay as drawn and the interior is closed.
# Blocking every used layer over the whole outline also covered the pins
# and their edge, which left the top's router thousands of faults there.
# The shapes are not grown, because the default growth merges the south
# pins' wires into one M5 block over every pin.
write_abstract_lef -bloat_factor 0 -edge_detail 2 $result_dir/${design}_written.lef

# Give the pins their own metal
# The writer copies each pin's own wire into the obstruction too, so a pin
# ends against its own metal and every top wire's line end there is marked.
# Metal that overlaps a pin and ends inside the 2 um band joins the pin.
exec python3 scripts/abstract_pins.py $result_dir/${design}_written.lef $result_dir/$design.lef 2 >@ stdout

# Time on the global route's estimate, for the comparison with extraction
estimate_parasitics -global_routing
time_with_tree
report_slack global_repaired

# Extract and time
# The timer takes the extracted wires by SPEF. Timing uses the committed
# constraints as they are, with the scan enable held.
extract_for_timing $result_dir/final.spef
time_with_tree
check_constraints
report_slack routed
report_slack final
write_endpoint_slacks $result_dir/final_endpoints.tsv
gate_slack final
report_area final
report_clock_skew
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $result_dir/final_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $result_dir/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $result_dir/final_electrical.txt
