# Power bump list

# Collect M8 and M9 straps of each supply
# A bump sits where the middle ones of three M9 and three M8 straps of its
# rail cross. Its feed points are the nine crossings under its 16 um pad.
set pad_size 16.0
set die [$block getDieArea]
set die_width [expr {[$die xMax] / 1000.0}]
set die_height [expr {[$die yMax] / 1000.0}]

proc strap_boxes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} {
        continue
      }
      lappend boxes [list [expr {[$wire xMin] / 1000.0}] [expr {[$wire yMin] / 1000.0}] \
        [expr {[$wire xMax] / 1000.0}] [expr {[$wire yMax] / 1000.0}]]
    }
  }
  return $boxes
}

proc centres {boxes axis} {
  set values {}
  foreach box $boxes {
    if {$axis eq "x"} {
      lappend values [format %.3f [expr {([lindex $box 0] + [lindex $box 2]) / 2}]]
    } else {
      lappend values [format %.3f [expr {([lindex $box 1] + [lindex $box 3]) / 2}]]
    }
  }
  return [lsort -real -unique $values]
}

proc on_wire {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

proc group_middles {values gap} {
  set middles {}
  foreach value $values {
    set below [format %.3f [expr {$value - $gap}]]
    set above [format %.3f [expr {$value + $gap}]]
    if {[lsearch -exact $values $below] >= 0 && [lsearch -exact $values $above] >= 0} {
      lappend middles $value
    }
  }
  return $middles
}

# Keep pads inside the outline
# A pad must clear the die edge and the notch, whose corners are the die
# polygon's inner vertices.
set notch_low_x 0
set notch_high_x 0
set notch_top 0
set outline [$block getDieAreaPolygon]
foreach point [$outline getPoints] {
  set px [expr {[lindex $point 0] / 1000.0}]
  set py [expr {[lindex $point 1] / 1000.0}]
  if {$px > 0 && $px < $die_width && $py > 0} {
    if {$notch_low_x == 0 || $px < $notch_low_x} {
      set notch_low_x $px
    }
    set notch_high_x [expr {max($notch_high_x, $px)}]
    set notch_top $py
  }
}

proc pad_fits {x y} {
  global pad_size die_width die_height notch_low_x notch_high_x notch_top
  set half [expr {$pad_size / 2}]
  if {$x - $half < 0 || $x + $half > $die_width || $y - $half < 0 || $y + $half > $die_height} {
    return 0
  }
  if {$x + $half > $notch_low_x && $x - $half < $notch_high_x && $y - $half < $notch_top} {
    return 0
  }
  return 1
}

set bump_file [open $build/bumps.toml w]
puts $bump_file "# Power bumps of nba_top, from the M8 and M9 straps of grid.odb"
puts $bump_file "\[power\]"
set bump_count 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set verticals [strap_boxes $net M9]
  set horizontals [strap_boxes $net M8]
  set columns [group_middles [centres $verticals x] $strap_gap]
  set rows [group_middles [centres $horizontals y] $strap_gap]
  set points {}
  foreach x $columns {
    foreach y $rows {
      if {![pad_fits $x $y]} {
        continue
      }
      incr bump_count
      foreach dx [list -$strap_gap 0 $strap_gap] {
        foreach dy [list -$strap_gap 0 $strap_gap] {
          set px [format %.3f [expr {$x + $dx}]]
          set py [format %.3f [expr {$y + $dy}]]
          if {[on_wire $verticals $px $py] && [on_wire $horizontals $px $py]} {
            lappend points "\[\"M9\", $px, $py\]"
          }
        }
      }
    }
  }
  puts $bump_file "sources.$net_name = \["
  puts $bump_file "  [join $points ",\n  "]"
  puts $bump_file "\]"
  puts "grid: $net_name [llength $columns] columns, [llength $rows] rows, [llength $points] feed points"
}
close $bump_file
puts "grid: $bump_count bumps written to $build/bumps.toml"
