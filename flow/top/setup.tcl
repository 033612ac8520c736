# Top set-up

source $::env(TECH_DIR)/tech.tcl
set build $::env(RESULT_DIR)
set_thread_count $::env(THREADS)

# Read the slow corner, and the fast one from the clock tree on
# Setup is judged at SS and hold at SS and FF. The slice's fast view sits
# beside its slow one.
if {[info exists corners_used] && "ff" in $corners_used} {
  define_corners ss ff
  foreach corner {ss ff} {
    foreach lib $cell_libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
  read_liberty -corner ss $::env(SLICE_LIB)
  read_liberty -corner ff [string map {_slow.lib _fast.lib} $::env(SLICE_LIB)]
  set ::session_corners {ss ff}
} else {
  set ::session_corners {ss}
  foreach lib $cell_libs(ss) {
    read_liberty $lib
  }
  read_liberty $::env(SLICE_LIB)
}

# Report setup
proc report_setup {stage} {
  puts "$stage: setup"
  report_worst_slack -max -digits 1
  report_tns -digits 1
}
