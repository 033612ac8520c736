# Scan insertion by database edits

# Swap flops for their scan twins
# Each flop is rebuilt under its own name with the twin's master, keeps its
# connections and place, and gets the scan enable. Flops whose names match
# a skip pattern (synchronizer first stages) stay plain.
proc scan_swap {enable_port skip_patterns} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [scan_port_net $enable_port]
  set swapped 0
  set skipped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(\w+?)(_ASAP7_75t_\w+)$} [$master getName] -> base suffix]} {
      continue
    }
    if {![dict exists $::scan_pairs $base]} {
      continue
    }
    set name [$inst getName]
    set skip 0
    foreach pattern $skip_patterns {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {$skip} {
      incr skipped
      continue
    }
    set twin [$db findMaster [dict get $::scan_pairs $base]$suffix]
    if {$twin eq "NULL"} {
      error "scan: no master [dict get $::scan_pairs $base]$suffix"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable_net
    if {$status ne "NONE"} {
      $scan setOrient $orientation
      $scan setLocation {*}$location
      $scan setPlacementStatus $status
    }
    incr swapped
  }
  puts "scan: swapped $swapped flops, left $skipped plain"
  return $swapped
}

# Find or make the net of a port
proc scan_port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# Stitch one chain by place
# Flops are taken in strips across the block, alternately west to east and
# east to west. Falling-edge flops close the chain, so that every shift
# path starts on a rising edge or spans half a period.
proc scan_stitch {in_port out_port strip_height} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set strip [expr {round($strip_height * $dbu)}]
  set entries {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match SDF* [$master getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set band [expr {$y / $strip}]
    set order [expr {$band % 2 ? -$x : $x}]
    set edge [string match SDFL* [$master getName]]
    lappend entries [list $edge $band $order $inst]
  }
  set entries [lsort -integer -index 2 $entries]
  set entries [lsort -integer -index 1 $entries]
  set entries [lsort -integer -index 0 $entries]

  # Chain the flops
  set previous [scan_port_net $in_port]
  set length 0.0
  set last_point {}
  foreach entry $entries {
    set inst [lindex $entry 3]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_link_[$inst getId]"]
      $output connect $net
    }
    set point [$inst getLocation]
    if {$last_point ne ""} {
      set length [expr {$length + abs([lindex $point 0] - [lindex $last_point 0]) + abs([lindex $point 1] - [lindex $last_point 1])}]
    }
    set last_point $point
    set previous $net
  }

  # Drive the scan output
  # The RTL ties the port low; its tie cell goes once the port leaves it.
  set bterm [$block findBTerm $out_port]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getBTerms]] == 0} {
      set loads 0
      set ties {}
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        } elseif {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          lappend ties [$iterm getInst]
        }
      }
      if {$loads == 0} {
        foreach tie $ties {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $old
      }
    }
  }
  if {[llength [$previous getBTerms]] > 0} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::buffer_cell] scan_out_buffer]
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block scan_out_link]
    [$buffer findITerm Y] connect $previous
  }
  $bterm connect $previous
  puts [format "scan: chain %s to %s through %d flops, %.0f um between flops" \
    $in_port $out_port [llength $entries] [expr {$length / $dbu}]]
  return [llength $entries]
}
