# Slice timing view of one corner

source flow/common.tcl
set corner $::env(CORNER)
set view $::env(VIEW)
open_stage final $corner

# Time without the input drivers
# The constraints leave out set_driving_cell under TIMING_VIEWS, because
# the view would count the clock driver into every arc.
extract_for_timing $result_dir/views_$view.spef
time_with_tree
check_constraints
report_slack view_$view
gate_slack views_$view

write_timing_model -library_name ${design}_$view $result_dir/${design}_$view.lib
puts "views: wrote $result_dir/${design}_$view.lib at corner $corner"
