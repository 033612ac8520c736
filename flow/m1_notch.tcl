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

# Move a cell by the fewest sites, up to four, to the right or left where
# the row has room for it, and return the nets on its pins; none where it
# cannot move
proc shift_by_site {inst} {
  set block [ord::get_db_block]
  set master [$inst getMaster]
  set site [$master getSite]
  if {$site eq "NULL"} {
    return {}
  }
  set step [$site getWidth]
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set core [$block getCoreArea]
  set steps {}
  foreach sites {1 2 3 4} {
    lappend steps [expr {$sites * $step}] [expr {-$sites * $step}]
  }
  foreach dx $steps {
    set nx0 [expr {$x0 + $dx}]
    set nx1 [expr {$x1 + $dx}]
    if {$nx0 < [$core xMin] || $nx1 > [$core xMax]} {
      continue
    }
    set free 1
    foreach other [$block getInsts] {
      if {$other eq $inst} {
        continue
      }
      set obox [$other getBBox]
      if {[$obox xMin] < $nx1 && [$obox xMax] > $nx0 && [$obox yMin] < $y1 && [$obox yMax] > $y0} {
        set free 0
        break
      }
    }
    if {!$free} {
      continue
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $dx}] $y
    puts [format "m1 notches: moved %s by %.3f um" [$inst getName] [expr {$dx / double([$block getDefUnits])}]]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
    return $nets
  }
  return {}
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

# Route each notched net again. Where that leaves opens (the router then
# finds more nets than tracks at a pin in the strip), the nets within half
# a micron of each open are routed again, and so are the nets of any
# design-rule marker, as often as tries allows. Each try routes every net
# of the tries before it as well, because routing a notched net alone again
# reopened what its neighbours had closed. A notch that is still there
# after its neighbours were routed again moves its cell by up to four
# sites, which gives the router another way into the pin. Returns the notches that
# remain.
proc mend_m1_notches {route_args report {tries 8}} {
  set block [ord::get_db_block]
  set notches [find_m1_notches]
  puts "m1 notches: [llength $notches] found"
  foreach notch $notches {
    lassign $notch net_name x y
    set inst [notch_instance $net_name $x $y]
    set cell [expr {$inst eq "" ? "no cell" : "[$inst getName] ([[$inst getMaster] getName])"}]
    puts [format "m1 notches: %s at (%.3f, %.3f) um on %s" $net_name [expr {$x / 1000.0}] [expr {$y / 1000.0}] $cell]
  }
  set nets [lmap notch $notches {$block findNet [lindex $notch 0]}]
  set moved {}
  set try 0
  while {[llength $nets] > 0 && $try < $tries} {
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
    set more [concat [lmap notch $notches {$block findNet [lindex $notch 0]}] $marked]
    if {$try > 1} {
      foreach notch $notches {
        set inst [notch_instance {*}$notch]
        if {$inst ne "" && [lsearch -exact $moved $inst] < 0} {
          lappend moved $inst
          lappend more {*}[shift_by_site $inst]
        }
      }
    }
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
