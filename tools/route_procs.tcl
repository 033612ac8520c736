# Routing checks and clean-up for later stages

# Mend the markers that the routed design still has and open rings of
# wire, after later edits of the mend stage; returns the count that remains
proc close_route {} {
  finish_route
}

# Places of the wiring's opens and dead ends, as a flat list of x and y in
# database units; a line of the check that names no place stops the stage
proc wiring_open_points {} {
  utl::teeStringBegin
  set faults [check_wiring -verbose]
  set log [utl::teeStringEnd]
  set dbu [[ord::get_db_block] getDefUnits]
  set points {}
  foreach line [split $log "\n"] {
    if {[regexp {^\s*[A-Za-z ]+ \S+ \S+ \(([-0-9.]+), ([-0-9.]+)\)\s*$} $line -> x y]} {
      lappend points [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    }
  }
  if {[llength $points] / 2 != $faults} {
    error "wiring: $faults faults, but [expr {[llength $points] / 2}] places read from the check"
  }
  return $points
}
