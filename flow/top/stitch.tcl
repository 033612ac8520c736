# Top scan stitching

# Find each scan flop's clock
# A flop is on cfg_clk when its clock passes the cfg gate in the clock unit.
# Other gates on the way are stepped through.
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return core
    }
    set gate [$driver getInst]
    if {[string match *u_cfg_gate* [$gate getName]]} {
      return cfg
    }
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} {
      set input [$gate findITerm A]
    }
    if {$input eq "NULL"} {
      return core
    }
    set net [$input getNet]
  }
  return core
}

# Find an instance's centre
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops in columns, up and down in turn
proc serpentine {flops column} {
  set keyed {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set band [expr {$x / $column}]
    set key [expr {$band % 2 ? -$y : $y}]
    lappend keyed [list $band $key $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Find or make the net on an output pin
proc output_net {inst pin name} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Insert a lockup latch
# The latch is open while its clock is low, so it holds the last bit of one
# clock tree for half a cycle before the next tree samples it.
proc lockup {after clock_net data_net name} {
  global block lockup_latch
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_latch] $name]
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm D] connect $data_net
  set box [$after getBBox]
  $latch setLocation [$box xMin] [$box yMin]
  $latch setPlacementStatus PLACED
  return [output_net $latch Q ${name}_q]
}

# Split the top's flops into eight segments by x
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend scan_flops [list [lindex [centre $inst] 0] $inst]
  }
}
set scan_flops [lsort -integer -index 0 $scan_flops]
set total [llength $scan_flops]
set latches 0
set serial 0
for {set k 0} {$k < 8} {incr k} {
  set first [expr {$k * $total / 8}]
  set last [expr {($k + 1) * $total / 8 - 1}]
  set core {}
  set cfg {}
  foreach entry [lrange $scan_flops $first $last] {
    set inst [lindex $entry 1]
    lappend [clock_domain $inst] $inst
  }

  # Chain scan_in[k], core flops, cfg flops, slice k
  set slice [$block findInst u_slice_$k]
  set slice_in [$slice findITerm scan_in]
  set data [[$block findBTerm "scan_in\[$k\]"] getNet]
  $slice_in disconnect
  set previous ""
  set domain core
  set column [dbu 20.0]
  foreach inst [concat [serpentine $core $column] [serpentine $cfg $column]] {
    set inst_domain [clock_domain $inst]
    if {$previous ne "" && $inst_domain ne $domain} {
      set data [lockup $previous [[$previous findITerm CLK] getNet] $data scan_lockup_${k}_$latches]
      incr latches
    }
    [$inst findITerm SI] connect $data
    set data [output_net $inst QN scan_${k}_[incr serial]]
    set previous $inst
    set domain $inst_domain
  }
  set data [lockup $previous [[$previous findITerm CLK] getNet] $data scan_lockup_${k}_$latches]
  incr latches
  $slice_in connect $data

  # Drive scan_out[k] from the slice instead of its tie cell
  set port_net [[$block findBTerm "scan_out\[$k\]"] getNet]
  foreach iterm [$port_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$tie getMaster] getName]]} {
      set used 0
      foreach other [$tie getITerms] {
        if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $tie
      }
    }
  }
  set slice_out [$slice findITerm scan_out]
  $slice_out disconnect
  $slice_out connect $port_net
  puts "scan: chain $k has [llength $core] core and [llength $cfg] cfg flops before u_slice_$k"
}
puts "scan: $total flops stitched with $latches lockup latches"
