# Top placement

source flow/top/setup.tcl
source flow/common.tcl
read_db $build/scan.odb
read_checked_sdc $sdc_file
source $platform_dir/setRC.tcl
source $rc_file
set_dont_use $dont_use
set block [ord::get_db_block]

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# Place globally
# The strip is sparse, so a low density spreads the logic and leaves room
# for its wires.
global_placement -timing_driven -density 0.4

# Stitch scan chains by location
source flow/top/stitch.tcl
global_connect
check_supplies
check_constraints

# Buffer ports and repair drive
# Every switching port gets its own buffer, row ports included, whose
# buffers sit in the band above the slices.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement

# Repair setup before the tree
estimate_parasitics -placement
repair_timing -setup -setup_margin [stage_margin place]
detailed_placement
check_placement

# Report at the slow corner
estimate_parasitics -placement
report_setup place
write_endpoint_slacks $build/place_endpoints.tsv
report_checks -path_delay max -group_path_count 5 -format end > $build/place_ends.txt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} > $build/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place_drv.txt
gate_slack place

# Report where each unit's registers landed
set units {u_ingress. u_collector.u_egress. u_collector.g_slice u_regs. u_clock_reset.}
for {set k 0} {$k < 8} {incr k} {
  lappend units u_stop_$k. u_port_$k.
}
foreach unit $units {
  set sum_x($unit) 0.0
  set sum_y($unit) 0.0
  set count($unit) 0
}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach unit $units {
    if {[string first $unit $name] == 0} {
      set box [$inst getBBox]
      set sum_x($unit) [expr {$sum_x($unit) + [$box xMin] / 1000.0}]
      set sum_y($unit) [expr {$sum_y($unit) + [$box yMin] / 1000.0}]
      incr count($unit)
      break
    }
  }
}
foreach unit $units {
  if {$count($unit) > 0} {
    puts [format "place: %-22s %5d cells around (%.0f, %.0f) um" [string trimright $unit .] \
      $count($unit) [expr {$sum_x($unit) / $count($unit)}] [expr {$sum_y($unit) / $count($unit)}]]
  }
}

# Report the strip's use
# Rows remain only in the strip and in the band above the slices.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / 1e6}]
}
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / 1e6}]
    incr cell_count
  }
}
puts [format "place: %d cells, %.0f um2 over %.0f um2 of rows, strip utilization %.1f%%" \
  $cell_count $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]

# Save
write_db $build/place.odb
write_def $build/placed.def
