# Slice views for the top

source flow/common.tcl
set_thread_count $::env(THREADS)
set views $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set view [dict get {ss slow tt typical ff fast} $corner]
file mkdir $views

# Open the slice's latest database at one corner
# Each corner has a session of its own, because a model written with
# several corners loaded takes the slow clock-to-output at every one.
foreach lib [concat $cell_libs($corner) $macro_libs] {
  read_liberty $lib
}
read_db $::env(SLICE_DB)
set block [ord::get_db_block]
puts "slice views: $view view from $::env(SLICE_DB)"

# Read constraints
# The view is written without input drivers (TIMING_VIEWS), so that the
# clock port's driver is not counted into every arc.
read_checked_sdc $sdc_file
source $rc_file

# Estimate wires once cells are placed
set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    set placed 1
    break
  }
}
if {$placed} {
  estimate_parasitics -placement
}

# Write abstract and timing view
# The abstract closes the slice's layers inside but keeps its shapes within
# 2 um of the edge. A fully closed layer would also cover the edge pins, and
# the router could reach none of them cleanly.
if {$corner eq "ss"} {
  write_abstract_lef -edge_detail 2 $views/nba_slice.lef
}
write_timing_model -library_name nba_slice_$view $views/nba_slice_$view.lib
puts "slice views: wrote $views/nba_slice_$view.lib"
