# Routed timing repair
# Extra rounds go to near misses and second tries, every gain gets a round,
# and the last pass opens the rings of wire that the rounds leave.

repair_routed_timing -rounds 3 -more_rounds -all_gains -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
  -extract_args $eco_extract_args -design_args $eco_design_args -route_args $eco_route_args
finish_route

# Mend the markers that the routed design still has and open rings of
# wire, after later edits of the eco stage; returns the count that remains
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
