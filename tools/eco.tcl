# Routed timing repair
# Extra rounds go to near misses and second tries, every gain gets a round,
# and the last pass opens the rings of wire that the rounds leave.

repair_routed_timing -rounds 3 -more_rounds -all_gains -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
  -extract_args $eco_extract_args -design_args $eco_design_args -route_args $eco_route_args
finish_route
