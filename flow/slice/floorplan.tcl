# Slice floorplan

source flow/common.tcl
read_physical
read_timing ss
read_verilog $result_dir/synth.v
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area_of {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# Measure the netlist
# Scan swaps every flop for its twin after this stage, so the outline
# counts the twins' area already.
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_of $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [area_of $master]}]
  if {[regexp {^(\w+?)(_ASAP7_75t_\w+)$} [$master getName] -> base suffix] &&
      [dict exists $scan_pairs $base]} {
    set twin [[ord::get_db] findMaster [dict get $scan_pairs $base]$suffix]
    set scan_area [expr {$scan_area + [area_of $twin] - [area_of $master]}]
    incr flops
  }
}
puts [format "floorplan: cells %.1f um2, scan twins +%.1f um2 for %d flops, macros %.1f um2" \
  $cell_area $scan_area $flops $macro_area]

# Find the macros
# Engine 0 takes the west column and engine 1 the east one, each with its
# two weight macros above its token macro. The small macros stack along
# the west and east edges of the southern part.
proc macro_size {inst} {
  set master [$inst getMaster]
  list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]
}
set columns {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {u_weight_e([0-9])_h([0-9])} $name -> engine half]} {
    lappend columns [list $engine $half $inst]
  } elseif {[regexp {u_token_e([0-9])} $name -> engine]} {
    lappend columns [list $engine 2 $inst]
  }
}
if {[llength $columns] != 6} {
  error "floorplan: found [llength $columns] weight and token macros, expected 6"
}
set small {}
foreach pattern {*u_value_weight_0* *u_score_tile* *u_value_weight_1* *u_value_result*} \
    side {west west east east} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: $pattern matches [llength $found] macros"
  }
  lappend small [list $side [lindex $found 0]]
}

# State the outline
# The outline is frozen with the RTL. It was sized once from the frozen
# netlist: cells plus scan twins with 15% growth for clock tree, repair and
# hold buffers, taps at one site in 200 and 63% utilization, which gave
# 1,062 rows on the plan's width of 241 sites (doc/plan.rst, slice
# outline). The stage now states it and only reports what the netlist
# would ask, and stops if the macro stacks no longer fit.
set width 104.112
set rows 1062
set row_height 0.27
set height [expr {$rows * $row_height}]
set north_band 20.0
set south_band 6.0
set utilization 0.63
set repair_growth 0.15
set tap_share 0.005

# Stacked macros keep 0.96 um (20 M4 tracks) apart, because the router
# could not reach pins beside an abutting neighbour without breaking
# spacing.
set macro_gap 0.96
set column_height 0.0
foreach entry $columns {
  if {[lindex $entry 0] == 0} {
    set column_height [expr {$column_height + [lindex [macro_size [lindex $entry 2]] 1] + $macro_gap}]
  }
}
set stack_height(west) $south_band
set stack_height(east) $south_band
foreach entry $small {
  lassign $entry side inst
  set stack_height($side) [expr {$stack_height($side) + [lindex [macro_size $inst] 1] + $macro_gap}]
}
set least_height [expr {$north_band + $column_height + 2.0 + max($stack_height(west), $stack_height(east))}]
if {$height < $least_height} {
  error [format "floorplan: the macros need %.1f um, more than the outline's %.3f um" $least_height $height]
}
set standard_area [expr {($cell_area + $scan_area) * (1.0 + $repair_growth)}]
set asked_area [expr {($standard_area + $macro_area) / ($utilization - $tap_share)}]
puts [format "floorplan: outline %.3f x %.3f um (%d rows), %.1f um2; the netlist with growth asks %.1f um2" \
  $width $height $rows [expr {$width * $height}] $asked_area]

# Make rows and tracks
# The core fills the die, so that macros can sit flush with its edges.
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site
source $tracks_file

# Place the weight and token columns
# All SRAM pins are on the west edge of the macro, so the west column is
# mirrored and both face the canyon between them. Macro origins sit on
# the M4 pitch, which puts the pins on track.
proc snap {value pitch} {
  expr {round(floor($value / $pitch + 1e-6)) * $pitch}
}
set m4_pitch [dict get $layer_map(M4) pitch]
set column_top [snap [expr {$height - $north_band}] $m4_pitch]
foreach entry $columns {
  lassign $entry engine slot inst
  lassign [macro_size $inst] macro_width macro_height
  set y [expr {$column_top - ($slot + 1) * $macro_height - $slot * $macro_gap}]
  if {$engine == 0} {
    set x 0.0
    set orientation MY
  } else {
    set x [expr {$width - $macro_width}]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  puts [format "floorplan: %s at %.3f %.3f %s" [$inst getName] $x $y $orientation]
}

# Place the small macros
# They sit flush with the edges above the south band for the port logic,
# mirrored on the west edge to face the systolic array.
set next_y(west) [snap $south_band $m4_pitch]
set next_y(east) $next_y(west)
foreach entry $small {
  lassign $entry side inst
  lassign [macro_size $inst] macro_width macro_height
  set y $next_y($side)
  if {$side eq "west"} {
    set x 0.0
    set orientation MY
  } else {
    set x [expr {$width - $macro_width}]
    set orientation R0
  }
  set next_y($side) [snap [expr {$y + $macro_height + $macro_gap + $m4_pitch - 1e-6}] $m4_pitch]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  puts [format "floorplan: %s at %.3f %.3f %s" [$inst getName] $x $y $orientation]
}

# Place the pins
# All pins are on M5 tracks. The row bursts enter in the middle of the
# north edge four tracks apart, because two tracks apart the router left
# end-of-line faults on M4 where it jogs beside the edge. The south edge
# holds the rest two tracks apart: the ring input and the loads in the
# west, the clock in the middle followed by the control pins, then the
# results and the ring output in the east, so that a mirrored copy turns
# its ring the other way.
set edge_layer $pin_layer(vertical)
set track_offset [dict get $layer_map($edge_layer) x_offset]
set track_pitch [dict get $layer_map($edge_layer) x_pitch]
set slot_pitch [expr {2 * $track_pitch}]

proc ports_like {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $names $name] < 0} {
        lappend matched $name
      }
    }
    set keyed {}
    foreach name $matched {
      set index 0
      regexp {\[([0-9]+)\]$} $name -> index
      lappend keyed [list [regsub {\[[0-9]+\]$} $name ""] $index $name]
    }
    foreach entry [lsort -index 1 -integer [lsort -index 0 $keyed]] {
      lappend names [lindex $entry 2]
    }
  }
  return $names
}

# Pins reach 0.288 um into the slice, so that a wire of the top can end
# inside one with its line-end keepout (0.048 um on M5) clear of the
# slice's own wiring, which the abstract shows as an obstruction. At the
# least length of 0.084 um every top wire ended on the pin's inner end,
# and the sign-off's router check marked each end against that wiring.
set pin_size {0.024 0.288}

proc place_row {names y first_x pitch} {
  set x $first_x
  foreach name $names {
    place_pin -pin_name $name -layer $::edge_layer -location [list $x $y] -pin_size $::pin_size \
      -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

proc track_near {x} {
  expr {$::track_offset + round(($x - $::track_offset) / $::track_pitch) * $::track_pitch}
}

set north [ports_like {row_*}]
set north_pitch [expr {2 * $slot_pitch}]
set north_x [track_near [expr {($width - ([llength $north] - 1) * $north_pitch) / 2.0}]]
place_row $north $height $north_x $north_pitch

set west [ports_like {ring_rx_valid ring_rx_tag* ring_rx_data* ring_hold ld_valid ld_ready ld_user* ld_data*}]
set middle [ports_like {core_clk core_rst_n test_mode scan_en scan_in scan_out ctl_* slice_id* sts_*}]
set east [ports_like {res_valid res_ready res_user res_data* ring_tx_ready ring_tx_valid ring_tx_tag* ring_tx_data*}]
set south [concat $west $middle $east]
set placed [concat $north $south]
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    error "floorplan: port [$bterm getName] has no side"
  }
}
set clock_x [track_near [expr {$width / 2.0}]]
set south_x [expr {$clock_x - [llength $west] * $slot_pitch}]
set south_end [expr {$south_x + ([llength $south] - 1) * $slot_pitch}]
if {$south_x < 0.5 || $south_end > $width - 0.5} {
  error [format "floorplan: south pins run from %.3f to %.3f um" $south_x $south_end]
}
place_row $south 0 $south_x $slot_pitch
puts [format "floorplan: %d north pins, %d south pins from %.3f to %.3f um, clock at %.3f um" \
  [llength $north] [llength $south] $south_x $south_end $clock_x]

# Insert taps
# Rows within 2 um of a macro are cut, which also keeps its pins free.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 2 -halo_width_y 2

report_area floorplan
save_stage floorplan
write_def $result_dir/floorplan.def
