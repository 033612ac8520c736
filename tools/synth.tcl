# Synthesis for one level

set top $::env(DESIGN)
set result_dir $::env(RESULT_DIR)
set sdc_file $::env(SDC_FILE)
set rtl_files $::env(RTL_FILES)
source $::env(TECH_DIR)/tech.tcl
file mkdir $result_dir
set_thread_count $::env(THREADS)
puts "synth: $top from [llength $rtl_files] files, constraints $sdc_file"

# Read libraries at the slow corner
# Cell libraries go first, because the first library sets the time unit
# (ps); the SRAM views are in ns.
read_liberty -dont_use $dont_use {*}$cell_libs(ss)
read_liberty {*}$macro_libs
read_lef $tech_lef
read_lef {*}$cell_lefs {*}$macro_lefs
flow_source $rc_file

# Keep registers as written
# Sign-off pairs registers with the RTL, so none may be merged, dropped
# as constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high $tie_high -low $tie_low

# Read the design
# SRAMs resolve to their Liberty cells and stay black boxes.
read_rtl -top $top {*}$rtl_files
link_design $top

# Keep clock gates
# The wrapped ICG cells are instantiated by hand and must survive even
# where their enable looks constant.
set gates [get_cells -quiet -hierarchical *u_icg*]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}
puts "synth: [llength $gates] clock gates kept"

# Read constraints
# The constraints may source the sign-off helper for port budgets.
read_sdc -read_dir /opt/signoff $sdc_file

# Build with a margin
# Paths between registers get 5% more late derate than the layout has,
# because routed multiplier and adder paths came out up to 15 ps later
# than synthesis planned them.
set_layout_estimate -figures {derate 0.05}
synthesize -stages $result_dir/synth_stages

# Write netlist and reports
write_netlist $result_dir/synth.v
report_results > $result_dir/synth_results.txt
report_estimate -path_count 4 > $result_dir/synth_estimate.txt
report_cell_usage > $result_dir/synth_cells.txt
report_checks -path_count 20 > $result_dir/synth_paths.txt
report_memories > $result_dir/synth_memories.txt
puts "synth: wrote $result_dir/synth.v"
