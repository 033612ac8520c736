# Stage setup margins
# The setup slack, in ps, that each stage's repair aims for and that its
# slack gate asks, at each level. The wires and clocks of later stages take
# some slack away; each margin is set from the largest such loss measured
# on this block, from that stage to sign-off, on the endpoints that end
# near the limit (scripts/stage_margin.py, doc/plan.rst, stage margins).
# The routed_repair margin is that of the repair on the routed layout, whose own
# extraction reads a little apart from the sign-off's. Hold keeps its own
# margins in the stage scripts. Synthesis keeps its margin as a late
# derate in the synthesis script.
set stage_margins {
  nba_slice {place 10 cts 5 route 5 routed_repair 5}
  nba_top {place 10 cts 5 route 5 routed_repair 5}
}

# The margin of a stage at this level
proc stage_margin {stage} {
  if {![dict exists $::stage_margins $::design $stage]} {
    error "margins: no setup margin for $::design at $stage in flow/margins.tcl"
  }
  return [dict get $::stage_margins $::design $stage]
}
