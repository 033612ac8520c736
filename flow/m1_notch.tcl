# M1 notches over a cell's V0
#
# The kit's rule V0.M1.AUX.3 wants the M1 around each V0 exactly as wide as
# the V0 across the M1. The cells' V0 cuts are not in their LEF, so the
# router does not see them. Where it widens a pin's M1 by small patches on
# one side, above and below a V0 but not beside it, the M1 there is no
# longer one width across the cut. Sign-off's deck found two such places on
# the release's top (run release-1.0): each a pair of 7 nm patches of one
# net, with the same sides, 18 nm apart, on an A2 pin of an OAI21x1.
#
# find_m1_notches lists such pairs: two M1 patches of one net, narrower
# than an M1 wire, with the same left and right edges and a gap of at most
# one cut between them. mend_m1_notches routes each such net again, and
# the nets around any open that this leaves. On the release's top that
# cleared both notches without moving a cell (run top-eco-mend).

# The M1 rectangles of a net's wire that are no vias
proc m1_wire_rects {net m1} {
  set rects {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $rects
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia] || [$shape getTechLayer] ne $m1} {
      continue
    }
    lappend rects [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  return $rects
}

# Each notch as {net x y}, x and y in database units at the gap's middle
proc find_m1_notches {{nets {}}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set m1 [$tech findLayer M1]
  set width [$m1 getWidth]
  set cut [[$tech findLayer V0] getWidth]
  if {$cut <= 0} {
    set cut $width
  }
  if {[llength $nets] == 0} {
    set nets [$block getNets]
  }
  set notches {}
  foreach net $nets {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set patches {}
    foreach rect [m1_wire_rects $net $m1] {
      lassign $rect x0 y0 x1 y1
      if {$x1 - $x0 < $width} {
        dict lappend patches "$x0 $x1" [list $y0 $y1]
      }
    }
    dict for {sides spans} $patches {
      set spans [lsort -integer -index 0 $spans]
      for {set i 1} {$i < [llength $spans]} {incr i} {
        set below [lindex $spans [expr {$i - 1}] 1]
        set above [lindex $spans $i 0]
        set gap [expr {$above - $below}]
        if {$gap > 0 && $gap <= $cut} {
          lassign $sides x0 x1
          lappend notches [list [$net getName] [expr {($x0 + $x1) / 2}] [expr {($below + $above) / 2}]]
        }
      }
    }
  }
  return $notches
}

# The instance of the net whose pin lies at the notch, or the nearest one
# within a site's width
proc notch_instance {net_name x y} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set best ""
  set best_distance 1e9
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach pin_box [$mpin getGeometry] {
        set transform [odb::dbTransform]
        $transform setOrient [$inst getOrient]
        $transform setOffset [$inst getLocation]
        set rect [odb::Rect]
        $rect init [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]
        $transform apply $rect
        set dx [expr {max([$rect xMin] - $x, $x - [$rect xMax], 0)}]
        set dy [expr {max([$rect yMin] - $y, $y - [$rect yMax], 0)}]
        set distance [expr {$dx + $dy}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $inst
        }
      }
    }
  }
  return $best
}

# Nets whose wires come within reach of any of the points, all in
# database units
proc nets_near {points reach} {
  set block [ord::get_db_block]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    set hit 0
    while {!$hit && [$shapes next $shape]} {
      foreach {x y} $points {
        if {[$shape xMin] - $reach <= $x && $x <= [$shape xMax] + $reach
            && [$shape yMin] - $reach <= $y && $y <= [$shape yMax] + $reach} {
          set hit 1
          break
        }
      }
    }
    if {$hit} {
      lappend found $net
    }
  }
  return $found
}

# Whether no cell but those given covers x0 to x1 in the rows from y0 to y1
proc span_free {x0 x1 y0 y1 skip} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  if {$x0 < [$core xMin] || $x1 > [$core xMax]} {
    return 0
  }
  foreach other [$block getInsts] {
    if {[lsearch -exact $skip $other] >= 0} {
      continue
    }
    set box [$other getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 0
    }
  }
  return 1
}

# The cell that abuts a cell on its left (direction -1) or right (1) in
# the same row, or ""
proc abutting_cell {inst direction} {
  set box [$inst getBBox]
  set edge [expr {$direction > 0 ? [$box xMax] : [$box xMin]}]
  foreach other [[ord::get_db_block] getInsts] {
    set obox [$other getBBox]
    if {[$obox yMin] != [$box yMin] || [$obox yMax] != [$box yMax]} {
      continue
    }
    if {($direction > 0 && [$obox xMin] == $edge) || ($direction < 0 && [$obox xMax] == $edge)} {
      return $other
    }
  }
  return ""
}

# Move a cell by one site to the right or left, pushing the cells that
# abut it on that side, at most four, into the next free site. Takes the
# side with fewer cells to push and returns the nets on the moved cells'
# pins; none where neither side has room.
proc shift_by_site {inst} {
  set block [ord::get_db_block]
  set site [[$inst getMaster] getSite]
  if {$site eq "NULL"} {
    return {}
  }
  set step [$site getWidth]
  set box [$inst getBBox]
  set best {}
  foreach direction {1 -1} {
    set run [list $inst]
    set last $inst
    while {[llength $run] <= 5} {
      set next [abutting_cell $last $direction]
      if {$next eq ""} {
        break
      }
      if {[[$next getMaster] getType] ne "CORE" || [$next getPlacementStatus] ni {PLACED}} {
        set run {}
        break
      }
      lappend run $next
      set last $next
    }
    if {[llength $run] == 0 || [llength $run] > 5} {
      continue
    }
    set lbox [$last getBBox]
    if {$direction > 0} {
      set free [span_free [$lbox xMax] [expr {[$lbox xMax] + $step}] [$box yMin] [$box yMax] $run]
    } else {
      set free [span_free [expr {[$lbox xMin] - $step}] [$lbox xMin] [$box yMin] [$box yMax] $run]
    }
    if {$free && ([llength $best] == 0 || [llength $run] < [llength [lindex $best 1]])} {
      set best [list $direction $run]
    }
  }
  if {[llength $best] == 0} {
    puts "m1 notches: no room to move [$inst getName]"
    return {}
  }
  lassign $best direction run
  set nets {}
  foreach cell $run {
    lassign [$cell getLocation] x y
    $cell setLocation [expr {$x + $direction * $step}] $y
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  puts [format "m1 notches: moved %s by %+.3f um with %d abutting cells" [$inst getName] \
    [expr {$direction * $step / double([$block getDefUnits])}] [expr {[llength $run] - 1}]]
  return $nets
}

# Unroute nets and route them again
proc reroute_nets {nets route_args} {
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_args
  return [close_route]
}

# Nets named by the router's check of the design rules
proc rule_marker_nets {report} {
  drt::check_drc -output_file $report
  set category [[ord::get_db_block] findMarkerCategory DRC]
  set nets {}
  if {$category eq "NULL"} {
    return $nets
  }
  foreach marker [$category getAllMarkers] {
    foreach source [$marker getSources] {
      if {[$source getTypeName] eq "dbNet" && [lsearch -exact $nets $source] < 0} {
        lappend nets $source
      }
    }
  }
  return $nets
}

# Move each notched cell by a site, with the cells that abut it on that
# side, and route the nets of the moved cells again: a moved pin gives the
# router another way in. Where that leaves opens (the router then finds
# more nets than tracks at a pin in the strip), the nets within half a
# micron of each open are routed again, and so are the nets of any
# design-rule marker, as often as tries allows. A notch that a try brings
# moves its cell in the same way, once. Each try routes the nets of the
# tries before it as well. Returns the notches that remain.
proc mend_m1_notches {route_args report {tries 12}} {
  set block [ord::get_db_block]
  set notches [find_m1_notches]
  puts "m1 notches: [llength $notches] found"
  foreach notch $notches {
    lassign $notch net_name x y
    set inst [notch_instance $net_name $x $y]
    set cell [expr {$inst eq "" ? "no cell" : "[$inst getName] ([[$inst getMaster] getName])"}]
    puts [format "m1 notches: %s at (%.3f, %.3f) um on %s" $net_name [expr {$x / 1000.0}] [expr {$y / 1000.0}] $cell]
  }
  set nets {}
  set moved {}
  set try 0
  while {$try < $tries} {
    foreach notch $notches {
      set more [list [$block findNet [lindex $notch 0]]]
      set inst [notch_instance {*}$notch]
      if {$inst ne "" && [lsearch -exact $moved $inst] < 0} {
        lappend moved $inst
        lappend more {*}[shift_by_site $inst]
      }
      foreach net $more {
        if {[lsearch -exact $nets $net] < 0} {
          lappend nets $net
        }
      }
    }
    if {[llength $nets] == 0} {
      break
    }
    incr try
    set markers [reroute_nets $nets $route_args]
    set opens [wiring_open_points]
    set notches [find_m1_notches]
    set marked [rule_marker_nets $report]
    puts "m1 notches: try $try routed [llength $nets] nets again; [llength $notches] notches,\
      [expr {[llength $opens] / 2}] opens and [llength $marked] nets with rule markers remain"
    if {[llength $notches] == 0 && [llength $opens] == 0 && [llength $marked] == 0} {
      break
    }
    set more $marked
    if {[llength $opens] > 0} {
      lappend more {*}[nets_near $opens 500]
    }
    foreach net $more {
      if {[lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  return $notches
}
