# Slice scan flops

source flow/common.tcl
source flow/scan.tcl
open_stage grid

# Swap flops for scan flops
# The first stage of each synchronizer stays a plain flop, so no chain can
# end on it.
scan_swap scan_en {*first_stage*}

# Reconnect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supplies

report_area scan
save_stage scan
