# Top final

set corners_used {ss ff}
source flow/top/setup.tcl
source flow/common.tcl
read_db $build/mend.odb
set ::clock_tree_built 1
read_checked_sdc $sdc_file
check_constraints
source $platform_dir/setRC.tcl
source $rc_file

# Fill rows
filler_placement $fill_cells
global_connect
check_supplies
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# Save before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# Report the global-route estimate beside extraction
estimate_parasitics -global_routing
read_checked_sdc $sdc_file
set_propagated_clock [all_clocks]
puts [format "slack: global_repaired setup WNS %.1f ps" [sta::worst_slack -max]]

# Extract and report at both corners
extract_for_timing $build/final.spef

# Read the constraints again, so that port budgets count from the mean
# clock arrival on the extracted wires, as at sign-off
read_checked_sdc $sdc_file
set_propagated_clock [all_clocks]
puts [format "slack: routed setup WNS %.1f ps" [sta::worst_slack -max]]
foreach corner {ss ff} {
  puts "final: setup and hold at $corner"
  report_checks -path_delay min_max -corner $corner -format slack_only -digits 1
}
report_setup final
write_endpoint_slacks $build/final_endpoints.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final_drv.txt
gate_slack final
