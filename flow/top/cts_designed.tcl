# Top clock tree

set corners_used {ss ff}
source flow/top/setup.tcl
source flow/common.tcl
source flow/clock_arrivals.tcl
read_db $build/place.odb
read_checked_sdc $sdc_file
source $platform_dir/setRC.tcl
source $rc_file
set_dont_use $dont_use
set block [ord::get_db_block]

proc microns {dbu} {
  return [expr {$dbu / 1000.0}]
}

# Find the slices' clock pins
set clock_net [$block findNet [get_full_name [get_nets -of_objects [get_ports core_clk]]]]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "nba_slice"} {
    regexp {(\d+)$} [$inst getName] -> column
    set slice_pin($column) [$inst getName]/[[$iterm getMTerm] getName]
    lassign [$iterm getAvgXY] found x y
    set slice_x($column) [microns $x]
  }
}
for {set column 0} {$column < 8} {incr column} {
  if {![info exists slice_pin($column)]} {
    utl::error FLW 60 "clock tree: no slice clock pin in column $column"
  }
}

# Sort the top's sinks into columns
# Each clock gate and register of the top joins the column of the slice
# nearest to it. A gate's registers count as its column's gated group.
proc nearest_column {x} {
  set best 0
  for {set column 1} {$column < 8} {incr column} {
    if {abs($x - $::slice_x($column)) < abs($x - $::slice_x($best))} {
      set best $column
    }
  }
  return $best
}
for {set column 0} {$column < 8} {incr column} {
  set gate_pins($column) {}
  set free_pins($column) {}
  set gated_pins($column) {}
}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[$iterm isOutputSignal] || $master eq "nba_slice"} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set column [nearest_column [microns $x]]
  set name [$inst getName]/[[$iterm getMTerm] getName]
  if {[string match ICG* $master]} {
    lappend gate_pins($column) $name
    set gated_net [[$inst findITerm GCLK] getNet]
    if {$gated_net ne "NULL"} {
      foreach sink [$gated_net getITerms] {
        if {![$sink isOutputSignal]} {
          lappend gated_pins($column) [[$sink getInst] getName]/[[$sink getMTerm] getName]
        }
      }
    }
  } else {
    lappend free_pins($column) $name
  }
}
for {set column 0} {$column < 8} {incr column} {
  puts [format "clock tree: column %d, %d clock gates with %d registers, %d free registers" $column \
    [llength $gate_pins($column)] [llength $gated_pins($column)] [llength $free_pins($column)]]
}

# Hang each column's sinks on two local roots
# One root drives the clock gates and one the free registers, so that the
# free registers can be held back to the gated ones once the trees stand.
# A chain of buffers ahead of both holds the column back by the slice's own
# latency, and a tap under the slice's clock pin drives chain and pin.
set trunk_cell $clock_root_buffer
set pad_cell BUFx4_ASAP7_75t_L
set trunk_y 88.0
set tap_y 106.0
set local_nets {}
for {set column 0} {$column < 8} {incr column} {
  set x $slice_x($column)
  set roots {}
  if {[llength $gate_pins($column)] > 0} {
    set gate_root($column) [insert_buffer -buffer_cell $trunk_cell -load_pins [get_pins $gate_pins($column)] \
      -location [list [expr {$x - 3.0}] 96.0] -buffer_name clk_gates_$column -net_name clk_gates_$column]
    lappend local_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $gate_root($column)]/Y]]]
    lappend roots [get_full_name $gate_root($column)]/A
  }
  set free_root($column) [insert_buffer -buffer_cell $trunk_cell -load_pins [get_pins $free_pins($column)] \
    -location [list [expr {$x + 3.0}] 96.0] -buffer_name clk_free_$column -net_name clk_free_$column]
  lappend local_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $free_root($column)]/Y]]]
  lappend roots [get_full_name $free_root($column)]/A
  set column_head($column) [insert_buffer -buffer_cell $pad_cell -load_pins [get_pins $roots] \
    -location [list $x 100.0] -buffer_name clk_column_$column -net_name clk_column_$column]
  set tap($column) [insert_buffer -buffer_cell $trunk_cell \
    -load_pins [get_pins [list [get_full_name $column_head($column)]/A $slice_pin($column)]] \
    -location [list $x $tap_y] -buffer_name clk_tap_$column -net_name clk_tap_$column]
}

# Build the trunk
# A balanced tree along the strip: a root above the clock port at the
# notch ceiling, one branch for each half and each pair of slices, and
# the taps.
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [microns [$port_box yMax]]
proc branch {name loads x y} {
  insert_buffer -buffer_cell $::trunk_cell -load_pins [get_pins $loads] -location [list $x $y] \
    -buffer_name $name -net_name $name
}
for {set pair 0} {$pair < 4} {incr pair} {
  set left [expr {2 * $pair}]
  set right [expr {$left + 1}]
  set pair_buffer($pair) [branch clk_pair_$pair [list [get_full_name $tap($left)]/A [get_full_name $tap($right)]/A] \
    [expr {($slice_x($left) + $slice_x($right)) / 2}] $trunk_y]
}
set west [branch clk_half_0 [list [get_full_name $pair_buffer(0)]/A [get_full_name $pair_buffer(1)]/A] \
  [expr {($slice_x(1) + $slice_x(2)) / 2}] $trunk_y]
set east [branch clk_half_1 [list [get_full_name $pair_buffer(2)]/A [get_full_name $pair_buffer(3)]/A] \
  [expr {($slice_x(5) + $slice_x(6)) / 2}] $trunk_y]
set root [branch clk_root [list [get_full_name $west]/A [get_full_name $east]/A] $port_x [expr {$port_y + 2.0}]]

# Repeat the trunk's long wires
# Unrepeated, the trunk's delay is mostly wire, which the fast corner
# hardly shortens. A repeater every 40 um or so keeps its delay in cells.
set repeat_span 40.0
proc repeat_link {driver load name} {
  lassign [[[ord::get_db_block] findInst [get_full_name $driver]] getLocation] x0 y0
  lassign [[[ord::get_db_block] findInst [get_full_name $load]] getLocation] x1 y1
  set x0 [expr {$x0 / 1000.0}]
  set y0 [expr {$y0 / 1000.0}]
  set x1 [expr {$x1 / 1000.0}]
  set y1 [expr {$y1 / 1000.0}]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int(ceil($length / $::repeat_span)) - 1}]
  set head [get_full_name $load]/A
  for {set index $count} {$index >= 1} {incr index -1} {
    set along [expr {$length * $index / ($count + 1)}]
    if {$along <= abs($x1 - $x0)} {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $along}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - abs($x1 - $x0))}]
    }
    set repeater [insert_buffer -buffer_cell $::trunk_cell -load_pins [get_pins $head] -location [list $x $y] \
      -buffer_name clk_repeat_${name}_$index -net_name clk_repeat_${name}_$index]
    set head [get_full_name $repeater]/A
  }
}
repeat_link $root $west half_0
repeat_link $root $east half_1
for {set pair 0} {$pair < 4} {incr pair} {
  repeat_link [expr {$pair < 2 ? $west : $east}] $pair_buffer($pair) pair_$pair
  foreach column [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    repeat_link $pair_buffer($pair) $tap($column) tap_$column
  }
}
detailed_placement

# Build the local trees
# Below each column's roots and behind every clock gate, the tree builder
# makes the leaves. Gated nets get a tree only where they are listed.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend gated_nets [$net getName]
    }
  }
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr none \
  -clk_nets [concat $local_nets $gated_nets]

# Mean arrival at SS over a sample of pins
proc mean_arrival {pins} {
  set times {}
  set step [expr {max(1, [llength $pins] / 40)}]
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    set time [clock_arrival_at_pin [get_pins [lindex $pins $index]] core_clk ss]
    if {$time ne {}} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    utl::error FLW 61 "clock tree: no arrival read on [lindex $pins 0] and the rest"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
proc time_tree {} {
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_checked_sdc $::sdc_file
  set_propagated_clock [all_clocks]
}

# Hold back each column to its gated registers and its slice
# The free registers wait behind buffers until they meet the gated ones,
# and the whole column until its registers meet the slice's, which sit
# the slice's own latency behind its pin: 371 ps on average at SS in the
# routed slice alone (make clock-report), of which about 15 ps is the
# driver that its constraints put on the pin. Inserted buffers carry a
# number after the name that they are given.
set slice_latency 355.0
set pad_delay 26.0
set free_pads 0
set column_pads 0
for {set round 0} {$round < 16} {incr round} {
  time_tree
  set changed 0
  for {set column 0} {$column < 8} {incr column} {
    set free [mean_arrival $free_pins($column)]
    set gated [expr {[llength $gated_pins($column)] > 0 ? [mean_arrival $gated_pins($column)] : $free}]
    set slice [expr {[clock_arrival_at_pin [get_pins $slice_pin($column)] core_clk ss] + $slice_latency}]
    set mean [expr {([llength $free_pins($column)] * $free + [llength $gated_pins($column)] * $gated) \
      / ([llength $free_pins($column)] + [llength $gated_pins($column)])}]
    puts [format "clock tree: round %d, column %d, free %.1f ps, gated %.1f ps, slice registers %.1f ps" \
      $round $column $free $gated $slice]
    if {$gated - $free > $pad_delay / 2} {
      set free_root($column) [insert_buffer -buffer_cell $pad_cell -load_pins [get_pins [get_full_name $free_root($column)]/A] \
        -location [list [expr {$slice_x($column) + 3.0}] [expr {98.0 + 0.3 * $free_pads}]] \
        -buffer_name clk_free_pad_$column -net_name clk_free_pad_$column]
      incr free_pads
      set changed 1
    } elseif {$slice - $mean > $pad_delay / 2} {
      set column_head($column) [insert_buffer -buffer_cell $pad_cell -load_pins [get_pins [get_full_name $column_head($column)]/A] \
        -location [list $slice_x($column) [expr {100.0 + 0.3 * $column_pads}]] \
        -buffer_name clk_column_pad_$column -net_name clk_column_pad_$column]
      incr column_pads
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
  detailed_placement
}
set_dont_touch [get_cells {clk_root* clk_half_* clk_pair_* clk_tap_* clk_repeat_* clk_column_* clk_gates_* clk_free_*}]
puts "clock tree: $free_pads buffers hold free registers back, $column_pads hold columns back"

# Read constraints again behind the tree
# Port budgets count from the mean clock arrival, which exists only now.
estimate_parasitics -placement
set ::clock_tree_built 1
read_checked_sdc $sdc_file
set_propagated_clock [all_clocks]
check_constraints
report_setup tree

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin [stage_margin cts]
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

# Report
estimate_parasitics -placement
report_clock_skew
report_clock_latency
foreach corner {ss ff} {
  puts "cts: setup and hold at $corner"
  report_checks -path_delay min_max -corner $corner -format slack_only -digits 1
}
report_setup cts
write_endpoint_slacks $build/cts_endpoints.tsv
report_checks -path_delay max -group_path_count 5 -format end -corner ss > $build/cts_setup_ends.txt
report_checks -path_delay min -group_path_count 5 -format end -corner ff > $build/cts_hold_ends.txt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -format full_clock_expanded -corner ss > $build/cts_paths.txt
gate_slack cts

# Save
write_db $build/cts.odb
write_def $build/cts.def
