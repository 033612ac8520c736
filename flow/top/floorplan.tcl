# Top floorplan

source flow/top/setup.tcl
source flow/common.tcl

# Read design
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $::env(SLICE_LEF)
read_verilog $build/synth.v
link_design nba_top
read_checked_sdc $sdc_file
set block [ord::get_db_block]

suppress_message PPL 70

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc microns {dbu} {
  return [expr {$dbu / 1000.0}]
}

proc snap {microns step} {
  return [expr {round($microns / $step) * $step}]
}

# State the outline
# The outline is frozen with the RTL. It was derived once from the slice's
# outline (doc/plan.rst, top outline): eight slices at a pitch of 268 steps
# of 0.432 um, the common step of the site and the M3 and M5 pitches, so
# that slice pins stay on track, with channels of 27 steps (11.664 um) and
# east and west margins of 24 steps; a height of 6/5 of the strip's band
# above the notch (45.36 um), the slice and the row buffer band (4.86 um),
# in whole row pairs; a notch of a quarter of the width and a sixth of the
# height. The stage states the numbers and stops if the slice's view no
# longer fits them.
set step 0.432
set slice_width 104.112
set slice_height 286.740
set channel 11.664
set margin 10.368
set pitch 115.776
set die_width 935.280
set die_height 404.460
set top_band 4.86
set row_pair 0.54
set slice_y 112.860
set notch_width 233.712
set notch_height 67.500
set notch_x 350.784
set notch_east [expr {$notch_x + $notch_width}]
set slice_master [[ord::get_db] findMaster nba_slice]
set view_width [microns [$slice_master getWidth]]
set view_height [microns [$slice_master getHeight]]
if {abs($view_width - $slice_width) > 1e-3 || abs($view_height - $slice_height) > 1e-3} {
  utl::error FLW 1 "slice view is $view_width x $view_height um, the frozen outline holds $slice_width x $slice_height um"
}
if {abs($die_width - (2 * $margin + 7 * $pitch + $slice_width)) > 1e-3 || abs($pitch - $slice_width - $channel) > 1e-3} {
  utl::error FLW 2 "die width, pitch, channel and margins disagree"
}
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um,\
  notch [format %.3f $notch_width] x [format %.3f $notch_height] um at x [format %.3f $notch_x]"
puts "floorplan: slices [format %.3f $slice_width] x [format %.3f $slice_height] um at pitch\
  [format %.3f $pitch], y [format %.3f $slice_y]"

# Cut the notch out of die and core
# Both are polygons, so no rows, cells or wires reach into the notch.
proc outline {inset} {
  upvar die_width width die_height height notch_x west notch_east east notch_height depth
  set corners [list $inset $inset  [expr {$west - $inset}] $inset \
    [expr {$west - $inset}] [expr {$depth + $inset}]  [expr {$east + $inset}] [expr {$depth + $inset}] \
    [expr {$east + $inset}] $inset  [expr {$width - $inset}] $inset \
    [expr {$width - $inset}] [expr {$height - $inset}]  $inset [expr {$height - $inset}]]
  set points {}
  foreach value $corners {
    lappend points [format %.3f $value]
  }
  return $points
}
set core_space 1.08
initialize_floorplan -die_area [outline 0] -core_area [outline $core_space] -site $site

# Make tracks
# The set-up's tracks end at M6, so the top adds the kit's M7 to M9.
source $tracks_file
set channel_file [open $platform_dir/openRoad/make_tracks.tcl]
foreach line [split [read $channel_file] "\n"] {
  if {[regexp {^make_tracks\s+M[789]\s} $line]} {
    eval $line
  }
}
close $channel_file

# Place slices
# Odd positions are mirrored, so that ring and clock pins keep the same
# distance to their stops. Mirroring puts the M5 pins half a track (24 nm)
# off the grid, so place_macro moves each mirrored copy by that much.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "nba_slice"} {
    continue
  }
  regexp {(\d+)$} [$inst getName] -> position
  set orient [expr {$position % 2 ? "MY" : "R0"}]
  set x [expr {$margin + $position * $pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $slice_y] -orientation $orient
  set slice_inst($position) $inst
  set slice_x($position) [microns [[$inst getBBox] xMin]]
  puts "floorplan: [$inst getName] $orient at x [format %.3f $slice_x($position)]"
}

# Remove rows beside the slices
# Cells stay out of the channels and keep 1.08 um from the slices.
set halo 1.08
set keep_low [dbu [expr {$slice_y - $halo}]]
set keep_high [dbu [expr {$slice_y + $slice_height + $halo}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $keep_low && [$box yMin] < $keep_high} {
    odb::dbRow_destroy $row
  }
}

# Insert taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Keep each port stage directly below its slice
# The port stage of slice k registers the slice's reset, control and status,
# so it must sit under that slice whatever the timing weights say. Its
# registers carry the module's path, so a region takes them by name, and
# their logic stays free. The ring stops, the distribution, the collector,
# the ingress and the register block are drawn to their places by their
# pins and slices. Other cells stay out of a region, so each region is a
# thin band under its slice.
proc literal {name} {
  return [string map {[ \\[ ] \\] * \\* ? \\?} $name]
}

proc region {name boxes patterns} {
  global block
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    # Match names without the escapes of their brackets
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  puts "floorplan: region $name holds $count cells"
}

# Draw the port stage regions
set strip_top [expr {$slice_y - $halo}]
set band_depth 8.0
foreach position [lsort -integer [array names slice_inst]] {
  set x0 $slice_x($position)
  set x1 [expr {$x0 + $slice_width}]
  region port_$position [list [list $x0 [expr {$strip_top - $band_depth}] $x1 $strip_top]] \
    [list [literal u_port_$position].*]
}
set middle [expr {$die_width / 2}]

# Draw the distribution node regions
# A node that feeds two slices sits in the channel between them, where the
# design places it. Left free, the placer drew each node toward the root,
# and the node between slices 6 and 7 stood 170 um from slice 7's load
# pins, whose budget is 40% of the period: those inputs missed by up to
# 12.6 ps after routing. The node's registers go into a box just below the
# port bands, centred on the channel, and its logic stays free.
set node_width 32.0
set node_depth 20.0
foreach {node west} {u_node_01 0 u_node_45 4 u_node_67 6} {
  set centre [expr {($slice_x($west) + $slice_width + $slice_x([expr {$west + 1}])) / 2}]
  set y1 [expr {$strip_top - $band_depth}]
  region dist_$node [list [list [expr {$centre - $node_width / 2}] [expr {$y1 - $node_depth}] \
    [expr {$centre + $node_width / 2}] $y1]] [list [literal u_dist.$node.]*]
}

# Draw the group storage regions
# Left free, the collector's group storage gathered in the strip above the
# notch, which carries every east-west wire, and routing overflowed there.
# Slices 0 to 3 store their groups west of the notch and slices 4 to 7 east
# of it, below the ring stops, so that only the two merged words cross. The
# transport stages stay free and spread between slice and storage.
set storage_clearance 48.0
set storage_top [expr {$notch_height - 4.0}]
set storage_boxes(west) [list $slice_x(1) $core_space [expr {$notch_x - $storage_clearance}] $storage_top]
set storage_boxes(east) [list [expr {$notch_east + $storage_clearance}] $core_space \
  [expr {$slice_x(6) + $slice_width}] $storage_top]
foreach {side first} {west 0 east 4} {
  set patterns {}
  for {set k $first} {$k < $first + 4} {incr k} {
    foreach register {g_entry* filled* slot_select* index* full* last* write_select* read_select*} {
      lappend patterns [literal u_collector.g_slice\[$k\].]$register
    }
  }
  region storage_$side [list $storage_boxes($side)] $patterns
}

# Check slice pins on track
set off_track 0
set track_pitch [dbu [dict get $layer_map(M5) x_pitch]]
set track_offset [dbu [dict get $layer_map(M5) x_offset]]
foreach position [array names slice_inst] {
  foreach iterm [$slice_inst($position) getITerms] {
    set box [$iterm getBBox]
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$box dy] > [$box dx]
        && ($center - $track_offset) % $track_pitch != 0} {
      incr off_track
    }
  }
}
puts "floorplan: $off_track vertical slice pins off the M5 tracks"

# Pin shapes
# Every port pin is 84 nm long and touches its edge of the outline.
set pin_length 0.084
set pin_inset [expr {$pin_length / 2}]
proc pin_size {layer} {
  global pin_length
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [microns [$tech_layer getWidth]]
  if {[$tech_layer getDirection] eq "VERTICAL"} {
    return [list $width $pin_length]
  }
  return [list $pin_length $width]
}

# Place row ports above their slices
# Each row port sits straight above the slice pin that it feeds, on that
# pin's layer.
set row_count 0
foreach position [array names slice_inst] {
  foreach iterm [$slice_inst($position) getITerms] {
    set mterm [$iterm getMTerm]
    if {![string match row_* [$mterm getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    foreach bterm [[$iterm getNet] getBTerms] {
      place_pin -pin_name [$bterm getName] -layer [$layer getName] \
        -location [list $x [expr {$die_height - $pin_inset}]] -pin_size [pin_size [$layer getName]]
      incr row_count
    }
  }
}
puts "floorplan: $row_count row ports placed"

# Spread ports along a wall
# Ports go on every n-th track, centred on the stretch of wall given.
proc spread {ports layer side fixed low high} {
  global layer_map
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  if {$side eq "vertical"} {
    set offset [dict get $layer_map($layer) y_offset]
    set track [dict get $layer_map($layer) y_pitch]
  } else {
    set offset [dict get $layer_map($layer) x_offset]
    set track [dict get $layer_map($layer) x_pitch]
  }
  set tracks [expr {int(($high - $low) / $track / $count)}]
  if {$tracks < 2} {
    utl::error FLW 2 "$count ports do not fit on $layer between $low and $high"
  }
  set span [expr {($count - 1) * $tracks * $track}]
  set start [expr {round((($low + $high - $span) / 2 - $offset) / $track) * $track + $offset}]
  set index 0
  foreach port $ports {
    set along [expr {$start + $index * $tracks * $track}]
    if {$side eq "vertical"} {
      place_pin -pin_name $port -layer $layer -location [list $fixed $along] -pin_size [pin_size $layer]
    } else {
      place_pin -pin_name $port -layer $layer -location [list $along $fixed] -pin_size [pin_size $layer]
    }
    incr index
  }
  puts "floorplan: $count ports on $layer, [format %.3f [expr {$tracks * $track}]] um apart"
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [lsort -dictionary [get_ports -quiet $pattern]] {
      lappend names [get_name $port]
    }
  }
  return $names
}

# Place ingress and egress on the notch walls
# Pins keep 4 um from the notch corners, where wires turn round the notch.
# The router's check counts the notch as an obstruction, so a pin that
# touches a notch edge is marked as a short and an end-of-line fault. Pins
# on the notch's edges therefore stand 0.096 um inside them.
set corner_clearance 4.0
set notch_gap 0.096
set wall_low [expr {$core_space + $corner_clearance}]
set wall_high [expr {$notch_height - $corner_clearance}]
spread [port_names {ingress_valid ingress_ready ingress_user ingress_data*}] M4 vertical \
  [expr {$notch_x - $pin_inset - $notch_gap}] $wall_low $wall_high
spread [port_names {egress_valid egress_ready egress_user* egress_data*}] M4 vertical \
  [expr {$notch_east + $pin_inset + $notch_gap}] $wall_low $wall_high

# Place the register port and clock on the notch ceiling
# core_clk sits in the middle, with the write channels west of it and the
# read channels east.
set ceiling [expr {$notch_height + $pin_inset + $notch_gap}]
set m5_offset [dict get $layer_map(M5) x_offset]
set m5_pitch [dict get $layer_map(M5) x_pitch]
set clock_x [expr {round(($middle - $m5_offset) / $m5_pitch) * $m5_pitch + $m5_offset}]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x $ceiling] -pin_size [pin_size M5]
spread [port_names {axil_aw* axil_w* axil_b*}] M5 horizontal $ceiling \
  [expr {$notch_x + $corner_clearance}] [expr {$middle - 2.0}]
spread [concat [port_names cfg_phase] [port_names {axil_ar* axil_r* axil_irq}]] M5 horizontal \
  $ceiling [expr {$middle + 2.0}] [expr {$notch_east - $corner_clearance}]

# Place reset and test ports on the west edge
spread [port_names {core_rst_n cfg_rst_n test_mode scan_en scan_in* scan_out*}] M4 vertical \
  $pin_inset 20.0 [expr {$slice_y - 20.0}]

# Save
write_db $build/floorplan.odb
write_def $build/floorplan.def
