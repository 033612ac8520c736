# Hand-off views

source flow/common.tcl
set_thread_count $::env(THREADS)
set view $::env(VIEW)
set view_dir $::env(VIEW_DIR)
set work_dir $::env(VIEW_WORK)
file mkdir $view_dir $work_dir
set view_names {ss slow ff fast tt typical}

# Open the routed level at one corner
# A session holds one corner. With two loaded, the fast view took the slow
# clock-to-output, which hides hold misses at the next level. The top
# reads the slice's view of the same corner.
proc open_routed {corner} {
  set libs [concat $::cell_libs($corner) $::macro_libs]
  if {$::design eq "nba_top"} {
    lappend libs [file join $::env(SLICE_VIEW_DIR) nba_slice_[dict get $::view_names $corner].lib]
  }
  foreach lib $libs {
    read_liberty $lib
  }
  set ::session_corners [list $corner]
  read_db $::result_dir/final.odb
  read_spef $::result_dir/final.spef
  puts "views: opened $::result_dir/final.odb with final.spef at $corner"
}

# Read constraints on the built tree
proc read_mode_constraints {file} {
  set ::clock_tree_built 1
  read_checked_sdc $file
  set_propagated_clock [all_clocks]
}

# Worst setup and hold slack at every port
proc port_slacks {} {
  set slacks [dict create]
  foreach port [get_ports *] {
    dict set slacks [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  return $slacks
}

# Find the clock arrival at a reference pin
# A port budget with a reference pin counts from that register's clock
# arrival. The timer takes the late arrival for input -max and output
# -min and the early one for input -min and output -max.
proc reference_arrival {pin clock} {
  utl::teeStringBegin
  report_arrival -digits 4 [get_pins $pin]
  set text [utl::teeStringEnd]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    error "views: no rising arrival of $clock at $pin in:\n$text"
  }
  return [list $early $late]
}

# Find the common clock path credit of the worst path to an output
# A budget with a reference pin takes back the pessimism of the clock
# path that the launching register shares with the reference register.
# A plain budget has no such path, so the credit moves into its number.
proc output_credit {port min_max} {
  utl::teeStringBegin
  report_checks -to [get_ports $port] -path_delay $min_max -format full_clock -digits 4
  set text [utl::teeStringEnd]
  if {[regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> credit]} {
    return $credit
  }
  return 0.0
}

# Read a file whole
proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# Split a rectangle around vertical strips
proc cut_columns {rect strips} {
  lassign $rect x0 y0 x1 y1
  set pieces {}
  foreach strip [lsort -real -index 0 $strips] {
    lassign $strip left right
    if {$right <= $x0 || $left >= $x1} {
      continue
    }
    if {$left > $x0} {
      lappend pieces [list $x0 $y0 $left $y1]
    }
    set x0 [expr {max($x0, $right)}]
  }
  if {$x1 > $x0} {
    lappend pieces [list $x0 $y0 $x1 $y1]
  }
  return $pieces
}

# Split a band along an edge around the pins that cross it
# An edge runs along x (axis 0) or along y (axis 1). The gaps are the
# pins' spans along the edge, widened by the layer's spacing.
proc cut_band {band axis gaps} {
  if {$axis == 0} {
    return [cut_columns $band $gaps]
  }
  lassign $band x0 y0 x1 y1
  set pieces {}
  foreach piece [cut_columns [list $y0 $x0 $y1 $x1] $gaps] {
    lassign $piece b0 a0 b1 a1
    lappend pieces [list $a0 $b0 $a1 $b1]
  }
  return $pieces
}

switch $view {
  lef {
    # Write the abstract
    # The writer closes every used layer over the whole bounding box, the
    # notch and the pins included, so its obstructions are replaced below.
    read_db $result_dir/final.odb
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set written $work_dir/nba_top_written.lef
    write_abstract_lef -bloat_occupied_layers $written

    # Find the notch from the outline polygon
    set die [$block getDieArea]
    set width [expr {double([$die xMax]) / $dbu}]
    set height [expr {double([$die yMax]) / $dbu}]
    set xs {}
    set notch_top 0.0
    foreach point [[$block getDieAreaPolygon] getPoints] {
      set x [expr {double([lindex $point 0]) / $dbu}]
      set y [expr {double([lindex $point 1]) / $dbu}]
      if {$x > 0 && $x < $width} {
        lappend xs $x
        set notch_top [expr {max($notch_top, $y)}]
      }
    }
    set xs [lsort -real -unique $xs]
    if {[llength $xs] != 2 || $notch_top <= 0} {
      error "views: the outline has no single notch in its south edge (x $xs)"
    }
    lassign $xs notch_left notch_right
    puts [format "views: outline %.3f x %.3f um, notch x %.3f to %.3f um, %.3f um deep" \
      $width $height $notch_left $notch_right $notch_top]

    # Collect the pins' shapes
    set text [read_text $written]
    set pin_shapes {}
    set power_stripes {}
    set name ""
    foreach line [split $text "\n"] {
      if {[regexp {^  PIN (\S+)$} $line -> name]} {
        set layer ""
      } elseif {[regexp {^  END (\S+)$} $line]} {
        set name ""
      } elseif {$name eq ""} {
        continue
      } elseif {[regexp {LAYER (\S+) ;} $line -> layer]} {
        continue
      } elseif {[regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
        if {$name in {VDD VSS}} {
          if {$layer ne "M9"} {
            error "views: supply pin $name has a shape on $layer"
          }
          lappend power_stripes [list $x0 $x1]
        } else {
          lappend pin_shapes [list $name $layer $x0 $y0 $x1 $y1]
        }
      }
    }
    puts "views: [llength $pin_shapes] signal pin shapes, [llength $power_stripes] supply stripes on M9"
    if {[llength $power_stripes] == 0} {
      error "views: no supply pin on M9 in $written"
    }

    # Check each port group on the edge the floorplan gives it
    # The pins stand up to 0.18 um inside their edge.
    set reach 0.3
    set sides {
      row_* north  ingress_* notch_west  egress_* notch_east  axil_* notch_ceiling
      cfg_phase notch_ceiling  core_clk notch_ceiling  core_rst_n west  cfg_rst_n west
      test_mode west  scan_en west  scan_in* west  scan_out* west
    }
    set misplaced 0
    set counts [dict create]
    foreach shape $pin_shapes {
      lassign $shape name layer x0 y0 x1 y1
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      if {$y > $height - $reach} {
        set side north
      } elseif {$x < $reach} {
        set side west
      } elseif {$x > $width - $reach} {
        set side east
      } elseif {abs($x - $notch_left) < $reach && $y < $notch_top} {
        set side notch_west
      } elseif {abs($x - $notch_right) < $reach && $y < $notch_top} {
        set side notch_east
      } elseif {abs($y - $notch_top) < $reach && $x > $notch_left && $x < $notch_right} {
        set side notch_ceiling
      } else {
        set side inside
      }
      set expected none
      foreach {pattern edge} $sides {
        if {[string match $pattern [regsub {\[\d+\]$} $name {}]]} {
          set expected $edge
          break
        }
      }
      dict incr counts "$side $layer"
      if {$side ne $expected} {
        puts "views: pin $name on $layer at ($x, $y) is on $side, the floorplan puts it on $expected"
        incr misplaced
      }
    }
    dict for {key count} $counts {
      puts "views: $count pin shapes on [lindex $key 0] in [lindex $key 1]"
    }
    if {$misplaced > 0} {
      error "views: $misplaced pins off the edges of their groups"
    }

    # Outline without the notch
    set body_rects [list \
      [list 0 $notch_top $width $height] \
      [list 0 0 $notch_left $notch_top] \
      [list $notch_right 0 $width $notch_top]]

    # Leave a band open along each edge on the pin layers
    # A band of 0.3 um holds each pin's way in. The band between the pins
    # stays closed.
    set band 0.3
    set pin_layers {M4 M5}
    set spacing [dict create M4 0.024 M5 0.024 M9 0.4]
    set edges [list \
      [list south_west 0 [list 0 0 $notch_left $band]] \
      [list notch_west 1 [list [expr {$notch_left - $band}] 0 $notch_left [expr {$notch_top + $band}]]] \
      [list notch_ceiling 0 [list [expr {$notch_left - $band}] $notch_top [expr {$notch_right + $band}] [expr {$notch_top + $band}]]] \
      [list notch_east 1 [list $notch_right 0 [expr {$notch_right + $band}] [expr {$notch_top + $band}]]] \
      [list south_east 0 [list $notch_right 0 $width $band]] \
      [list east 1 [list [expr {$width - $band}] 0 $width $height]] \
      [list north 0 [list 0 [expr {$height - $band}] $width $height]] \
      [list west 1 [list 0 0 $band $height]]]
    set inner_rects [list \
      [list $band [expr {$notch_top + $band}] [expr {$width - $band}] [expr {$height - $band}]] \
      [list $band $band [expr {$notch_left - $band}] [expr {$notch_top + $band}]] \
      [list [expr {$notch_right + $band}] $band [expr {$width - $band}] [expr {$notch_top + $band}]]]

    # Build the obstructions of each layer
    set obstructions [dict create]
    foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9} {
      if {$layer in $pin_layers} {
        set rects $inner_rects
        set gap [dict get $spacing $layer]
        foreach edge $edges {
          lassign $edge edge_name axis band_rect
          lassign $band_rect bx0 by0 bx1 by1
          set gaps {}
          foreach shape $pin_shapes {
            lassign $shape name shape_layer x0 y0 x1 y1
            if {$shape_layer ne $layer || $x1 < $bx0 || $x0 > $bx1 || $y1 < $by0 || $y0 > $by1} {
              continue
            }
            if {$axis == 0} {
              lappend gaps [list [expr {$x0 - $gap}] [expr {$x1 + $gap}]]
            } else {
              lappend gaps [list [expr {$y0 - $gap}] [expr {$y1 + $gap}]]
            }
          }
          lappend rects {*}[cut_band $band_rect $axis $gaps]
        }
      } elseif {$layer eq "M9"} {
        # Leave the supply stripes open on M9, where the bumps land
        set gap [dict get $spacing M9]
        set strips [lmap stripe $power_stripes {
          list [expr {[lindex $stripe 0] - $gap}] [expr {[lindex $stripe 1] + $gap}]
        }]
        set rects {}
        foreach rect $body_rects {
          lappend rects {*}[cut_columns $rect $strips]
        }
      } else {
        set rects $body_rects
      }
      dict set obstructions $layer $rects
    }

    # Check that no obstruction reaches into the notch or over a pin
    set faults 0
    dict for {layer rects} $obstructions {
      foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$x1 > $notch_left + 1e-6 && $x0 < $notch_right - 1e-6 && $y0 < $notch_top - 1e-6} {
          puts "views: obstruction on $layer reaches into the notch: $rect"
          incr faults
        }
      }
    }
    foreach shape $pin_shapes {
      lassign $shape name layer px0 py0 px1 py1
      foreach rect [dict get $obstructions $layer] {
        lassign $rect x0 y0 x1 y1
        if {$px1 > $x0 && $px0 < $x1 && $py1 > $y0 && $py0 < $y1} {
          puts "views: obstruction on $layer covers pin $name: $rect"
          incr faults
          break
        }
      }
    }
    if {$faults > 0} {
      error "views: $faults faults in the top's obstructions"
    }

    # Write the LEF with the new obstructions
    set start [string first "\n  OBS\n" $text]
    set end [string first "\nEND nba_top" $text]
    if {$start < 0 || $end < $start} {
      error "views: no obstruction section in $written"
    }
    set lines {}
    lappend lines "  OBS"
    dict for {layer rects} $obstructions {
      lappend lines "    LAYER $layer ;"
      foreach rect $rects {
        lappend lines [format "      RECT %.3f %.3f %.3f %.3f ;" {*}$rect]
      }
    }
    lappend lines "  END"
    set note [format "# The notch (x %.3f to %.3f um, y 0 to %.3f um) is open on every layer.\n# The kit's technology LEF has no OVERLAP layer, so SIZE is the bounding box." \
      $notch_left $notch_right $notch_top]
    set channel [open $view_dir/nba_top.lef w]
    puts $channel $note
    puts -nonewline $channel [string range $text 0 $start]
    puts -nonewline $channel [join $lines "\n"]
    puts -nonewline $channel [string range $text $end end]
    close $channel
    set count [tcl::mathop::+ {*}[lmap {layer rects} $obstructions {llength $rects}]]
    puts "views: wrote $view_dir/nba_top.lef with $count obstruction rectangles"
  }

  lib {
    # Write the timing view of one corner
    # The constraints leave out the input drivers under TIMING_VIEWS, or
    # the driver on core_clk would enter every arc.
    set corner $::env(VIEW_CORNER)
    set name [dict get $view_names $corner]
    if {![info exists ::env(TIMING_VIEWS)] || !$::env(TIMING_VIEWS)} {
      error "views: the timing view needs TIMING_VIEWS=1"
    }
    open_routed $corner
    read_mode_constraints $sdc_file
    check_constraints
    report_slack view_$name
    set lib_file $view_dir/${design}_$name.lib
    write_timing_model -library_name ${design}_$name $lib_file

    # Check the written view
    # Every port must appear, as a supply pin or a signal pin, and every
    # port that the constraints time must have an arc.
    set text [read_text $lib_file]
    set pins [dict create]
    set pin_name ""
    foreach line [split $text "\n"] {
      if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> pin_name]} {
        dict set pins $pin_name ""
      } elseif {$line eq "    \}"} {
        set pin_name ""
      } elseif {$pin_name ne ""} {
        dict append pins $pin_name "$line\n"
      }
    }
    set missing {}
    set bare {}
    foreach port [get_ports *] {
      set port_name [get_full_name $port]
      if {![dict exists $pins $port_name]} {
        if {![string match "*pg_pin(\"$port_name\")*" $text]} {
          lappend missing $port_name
        }
        continue
      }
      set body [dict get $pins $port_name]
      if {[get_property $port direction] eq "input"} {
        set arcs [regexp -all {timing_type : (setup|hold)_rising} $body]
      } else {
        set arcs [regexp -all {timing_type : (rising_edge|combinational)} $body]
      }
      set timed [expr {[get_property $port slack_max] ne "INF" || [get_property $port slack_min] ne "INF"}]
      if {$arcs == 0 && $timed && $port_name ne "core_clk"} {
        lappend bare $port_name
      }
    }
    if {![regexp {timing_type : min_clock_tree_path;\s+cell_rise\(\w+\) \{\s+values\("([0-9.]+)} $text -> early]
        || ![regexp {timing_type : max_clock_tree_path;\s+cell_rise\(\w+\) \{\s+values\("([0-9.]+)} $text -> late]} {
      error "views: no clock tree path on core_clk in $lib_file"
    }
    puts [format "views: core_clk tree %.1f to %.1f ps at zero slew, %d pins, %d ports without arcs" \
      $early $late [dict size $pins] [llength $bare]]
    foreach port_name [lrange $bare 0 19] {
      puts "views: no arc at $port_name"
    }
    foreach port_name [lrange $missing 0 19] {
      puts "views: no pin $port_name"
    }
    if {[llength $missing] > 0 || [llength $bare] > 0} {
      error "views: $lib_file lacks [llength $missing] ports and arcs at [llength $bare]"
    }
    puts "views: wrote $lib_file at $corner"
  }

  sdc {
    # Write the constraints as the timer holds them
    set mode $::env(VIEW_MODE)
    set corner $::env(VIEW_CORNER)
    set name [dict get $view_names $corner]
    open_routed $corner
    read_mode_constraints $sdc_file
    set raw $work_dir/${design}_${mode}_${name}_written.sdc
    write_sdc -no_timestamp -digits 4 $raw

    # Find the insertion delay of each clock generated inside
    # The timer adds a generated clock's insertion, the path from its
    # master to its source pin, to a plain budget, and takes back the
    # insertion's early to late spread as common path credit, which a
    # budget with a reference pin does neither.
    set raw_text [read_text $raw]
    set insertions [dict create]
    foreach {whole clock pin} [regexp -all -line -inline \
        {^create_generated_clock -name (\S+) .*\[get_pins \{([^\}]*)\}\]$} $raw_text] {
      dict set insertions $clock [reference_arrival $pin $clock]
      puts [format "views: %s is generated at %s, insertion early %.1f ps, late %.1f ps" \
        $clock $pin {*}[dict get $insertions $clock]]
    }

    # Resolve each port budget to a plain number
    # The arrivals differ by corner, so each corner has a file of its own.
    # The drivers lose their library's name, which differs by corner.
    set arrivals [dict create]
    set resolved 0
    set output {}
    foreach line [split $raw_text "\n"] {
      if {[string match "#*" $line]} {
        continue
      }
      regsub { -library \S+} $line {} line
      if {![regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} \
          $line -> command delay middle pin rest]} {
        if {[string match "*reference_pin*" $line]} {
          error "views: unresolved reference in: $line"
        }
        lappend output $line
        continue
      }
      if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $middle -> clock]} {
        error "views: no clock in: $line"
      }
      if {![dict exists $arrivals $pin $clock]} {
        dict set arrivals $pin $clock [reference_arrival $pin $clock]
      }
      lassign [dict get $arrivals $pin $clock] early late
      lassign {0.0 0.0} inserted_early inserted_late
      if {[dict exists $insertions $clock]} {
        lassign [dict get $insertions $clock] inserted_early inserted_late
      }
      set side [expr {[string match "*-min*" $middle] ? "min" : "max"}]
      switch -- $command,$side {
        set_input_delay,max { set value [expr {$delay + $late - $inserted_early}] }
        set_input_delay,min { set value [expr {$delay + $early - $inserted_late}] }
        set_output_delay,max { set value [expr {$delay - $early + $inserted_late}] }
        set_output_delay,min { set value [expr {$delay - $late + $inserted_early}] }
      }
      if {$command eq "set_output_delay" && [regexp {^\[get_ports \{([^\}]*)\}\]$} $rest -> port]} {
        set value [expr {$value - [output_credit $port $side]}]
      }
      lappend output [format "%s %.4f %s %s" $command $value $middle $rest]
      incr resolved
    }

    # Write the plain constraints
    set header [list \
      "# $design, $mode mode, $name corner ($corner)" \
      "# Port delays count from the clock edge at the block's clock pin. Each holds the clock" \
      "# arrival at the register that its budget counts from, less the insertion delay that the" \
      "# timer adds for a clock generated inside, and an output's delay holds the common clock" \
      "# path credit of its worst path."]
    dict for {clock times} $insertions {
      lappend header [format "#   %s insertion, early %.1f ps, late %.1f ps" $clock {*}$times]
    }
    dict for {pin clocks} $arrivals {
      dict for {clock times} $clocks {
        lappend header [format "#   %s at %s, early %.1f ps, late %.1f ps" $clock $pin {*}$times]
        puts [format "views: %s arrives at %s early %.1f ps, late %.1f ps" $clock $pin {*}$times]
      }
    }
    set plain $view_dir/${design}_${mode}_$name.sdc
    set channel [open $plain w]
    puts $channel [join [concat $header $output] "\n"]
    close $channel

    # Check that the file stands alone
    set sourced [regexp -all -line -inline {^\s*source\s.*$} [read_text $plain]]
    if {[llength $sourced] > 0} {
      error "views: $plain sources other files: $sourced"
    }

    # Keep each port's slack for the check of the plain file
    set channel [open $work_dir/${design}_${mode}_$name.slacks w]
    dict for {port slacks} [port_slacks] {
      puts $channel "$port\t[join $slacks \t]"
    }
    close $channel
    puts "views: wrote $plain with $resolved port budgets resolved"
  }

  sdc_check {
    # Time the level with the plain constraints
    # No port may gain slack over the committed constraints, beyond 0.1 ps
    # of rounding, and no met port may fail. A port may lose slack where
    # another path to it shares more of the clock tree with the reference
    # register than its worst path does, since the plain number carries the
    # worst path's credit alone.
    set mode $::env(VIEW_MODE)
    set corner $::env(VIEW_CORNER)
    set name [dict get $view_names $corner]
    open_routed $corner
    set plain $view_dir/${design}_${mode}_$name.sdc
    read_mode_constraints $plain
    set expected [dict create]
    foreach line [split [string trim [read_text $work_dir/${design}_${mode}_$name.slacks]] "\n"] {
      lassign [split $line "\t"] port setup hold
      dict set expected $port [list $setup $hold]
    }
    set faults 0
    set lower 0
    set loss 0.0
    dict for {port slacks} [port_slacks] {
      if {![dict exists $expected $port]} {
        error "views: port $port has no slack from the committed constraints"
      }
      foreach found $slacks kept [dict get $expected $port] check {setup hold} {
        if {$found eq "INF" || $kept eq "INF"} {
          set fault [expr {$found ne $kept}]
        } else {
          set fault [expr {$found > $kept + 0.1 || ($found < 0 && $kept >= 0)}]
          if {$found < $kept - 0.1} {
            incr lower
            set loss [expr {max($loss, $kept - $found)}]
            puts [format "views: %s %s slack %.1f ps, %.1f ps less than with %s" $port $check $found \
              [expr {$kept - $found}] $sdc_file]
          }
        }
        if {$fault} {
          if {$faults < 20} {
            puts "views: $port $check slack $found ps with $plain, $kept ps with $sdc_file"
          }
          incr faults
        }
      }
    }
    gate sdc_plain_${mode}_$name [expr {$faults == 0}] \
      [format "%d of %d port slacks gained or failed, %d lost up to %.1f ps" $faults \
      [expr {2 * [dict size $expected]}] $lower $loss]
  }

  default {
    error "views: unknown view $view, expected lef, lib, sdc or sdc_check"
  }
}
