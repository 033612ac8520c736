# Layout tool's own commands
# The layout scripts in flow/ keep to OpenROAD's commands. The steps that
# only the layout tool has are wrapped here under plain names, and
# flow/common.tcl sources this file through LAYOUT_HOOKS.

# Opens and dead ends of the routed nets
proc wiring_faults {} {
  check_wiring
}

# Even out a built clock tree against a skew bound, on estimates or, with
# extract and route arguments, on extracted wires
proc even_clock_tree {args} {
  repair_clock_tree {*}$args
}

# Repair timing on the routed layout: extract, change cells, route the
# changed nets again
proc repair_on_extraction {args} {
  repair_routed_timing {*}$args
}

# Failing paths as a table
proc write_failing_paths {file} {
  report_failing_paths -format tsv -max_count 200 -file $file
}

# Stream out the layout with the cells' GDS
proc write_layout_gds {args} {
  write_gds {*}$args
}

# Repair slew and load, also on nets that case analysis holds constant,
# such as the test enables
proc repair_design_held {args} {
  repair_design -case_ports {*}$args
}
