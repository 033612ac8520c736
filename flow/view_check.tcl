# View check

source flow/common.tcl
set_thread_count $::env(THREADS)
set side $::env(VIEW_CHECK_SIDE)
set corner $::env(VIEW_CORNER)
set name [dict get {ss slow ff fast tt typical} $corner]
set view_dir $::env(VIEW_DIR)
set work_dir $::env(VIEW_WORK)
set case_dir $::env(VIEW_CHECK_CASE)
set top_dir $::env(TOP_RESULT_DIR)
set slice_dir $::env(SLICE_RESULT_DIR)
set flat_figures $work_dir/view_check_flat_$name.tsv
file mkdir $work_dir

# Read the ports under test
set checked {}
set channel [open $case_dir/ports.tsv]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [split $line "\t"] group port direction edge checks
  lappend checked [list $group $port $direction $edge $checks]
}
close $channel
puts "view check: [llength $checked] ports under test, $side timing at $corner"

# Name of the register outside the block at a port
proc outside_register {port} {
  return ext_[string map {[ _ ] {}} $port]
}

# Put the block's instance in front of its objects' names
proc prefix_names {line instance} {
  set result ""
  set start 0
  while {[regexp -indices -start $start {\[get_(?:pins|cells|nets) \{([^\}]*)\}\]} $line whole names]} {
    lassign $whole first last
    lassign $names names_first names_last
    set prefixed [lmap object [string range $line $names_first $names_last] {string cat $instance/ $object}]
    append result [string range $line $start [expr {$names_first - 1}]] [join $prefixed " "] \
      [string range $line [expr {$names_last + 1}] $last]
    set start [expr {$last + 1}]
  }
  return [string cat $result [string range $line $start end]]
}

# Time of a clock's edge, counted as in create_generated_clock -edges
proc edge_time {edge period rise fall} {
  set cycle [expr {($edge - 1) / 2}]
  return [expr {$cycle * $period + ($edge % 2 ? $rise : $fall)}]
}

# Write the hand-off constraints for the wrapper
# The wrapper has the block's ports, so every port command applies as it
# stands. Objects inside the block take the instance's name in flat timing.
# The Liberty view has no inside, so there a clock generated inside becomes
# a virtual clock of the same edges, and the other commands on inside
# objects are left out and listed.
proc wrapper_constraints {plain side file} {
  set channel [open $plain]
  set text [read $channel]
  close $channel
  regsub -all {\\\n\s*} $text " " text
  set clocks [dict create]
  set lines {}
  set dropped 0
  foreach line [split $text "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq "" || [string match "current_design *" $line]} {
      continue
    }
    if {[regexp {^create_clock -name (\S+) -period (\S+)(?: -waveform \{(\S+) (\S+)\})?} $line -> clock period rise fall]} {
      if {$rise eq ""} {
        set rise 0.0
        set fall [expr {$period / 2.0}]
      }
      dict set clocks $clock [list $period $rise $fall]
    }
    if {![regexp {\[get_(pins|cells|nets) } $line]} {
      lappend lines $line
    } elseif {$side eq "flat"} {
      lappend lines [prefix_names $line u_top]
    } elseif {[regexp {^create_generated_clock -name (\S+) .*-master_clock \[get_clocks \{(\S+)\}\] .*-edges \{(\d+) (\d+) (\d+)\}} \
        $line -> clock master first second third]} {
      lassign [dict get $clocks $master] period rise fall
      set start [edge_time $first $period $rise $fall]
      set virtual [format "create_clock -name %s -period %.4f -waveform {%.4f %.4f}" $clock \
        [expr {[edge_time $third $period $rise $fall] - $start}] $start [edge_time $second $period $rise $fall]]
      puts "view check: $clock is generated inside the block, taken as $virtual"
      lappend lines $virtual
    } else {
      puts "view check: left out, names objects inside the block: [string range $line 0 150]"
      incr dropped
    }
  }
  set channel [open $file w]
  puts $channel [join $lines "\n"]
  close $channel
  puts "view check: wrote $file from $plain, $dropped commands left out"
}

# Worst slack between each outside register and the block
# The outside registers take core_clk straight from the pin, so each slack
# carries the block's insertion delay as skew. Only the difference between
# the two timings is judged.
proc boundary_figures {} {
  set figures [dict create]
  foreach entry $::checked {
    lassign $entry group port direction edge checks
    set register [outside_register $port]
    foreach check {setup hold} min_max {max min} {
      if {$direction eq "input"} {
        set paths [find_timing_paths -from [get_pins $register/CLK] -path_delay $min_max \
          -group_path_count 1 -sort_by_slack]
      } else {
        set paths [find_timing_paths -to [get_pins $register/D] -path_delay $min_max \
          -group_path_count 1 -sort_by_slack]
      }
      if {[llength $paths] == 0} {
        dict set figures $port $check [list NA none]
        continue
      }
      set path [lindex $paths 0]
      set far [expr {$direction eq "input" ? "endpoint" : "startpoint"}]
      dict set figures $port $check [list [format %.2f [get_property $path slack]] \
        [get_full_name [get_property $path $far]]]
    }
  }
  return $figures
}

set plain $view_dir/nba_top_func_$name.sdc
set wrapper_sdc $work_dir/view_check_${side}_$name.sdc
wrapper_constraints $plain $side $wrapper_sdc

switch $side {
  flat {
    # Copy the slice netlist without its physical-only cells
    # They have no timing view, and the timer then finds no instance for
    # them when it reads the slice's parasitics by path.
    set source [open $slice_dir/final.v]
    set slice_copy $work_dir/view_check_slice.v
    set copy [open $slice_copy w]
    while {[gets $source line] >= 0} {
      if {![regexp {^\s*(FILLER|DECAP|TAPCELL)\S*\s+\S+\s*\(\);\s*$} $line]} {
        puts $copy $line
      }
    }
    close $source
    close $copy

    # Read the wrapper over both levels' netlists
    read_physical
    read_timing $corner
    read_verilog $slice_copy
    read_verilog $top_dir/final.v
    read_verilog $case_dir/nba_view_check.v
    link_design -hier nba_view_check

    # Read the parasitics of the top and of each slice copy
    read_spef -path u_top $top_dir/final.spef
    for {set position 0} {$position < 8} {incr position} {
      read_spef -path u_top/u_slice_$position $slice_dir/final.spef
    }
    report_parasitic_annotation

    # Time and keep the figures
    read_checked_sdc $wrapper_sdc
    set_propagated_clock [all_clocks]
    set channel [open $flat_figures w]
    dict for {port checks} [boundary_figures] {
      dict for {check figure} $checks {
        puts $channel [join [concat [list $port $check] $figure] "\t"]
      }
    }
    close $channel
    puts "view check: wrote flat figures to $flat_figures"
  }

  model {
    set lib_file $::env(VIEW_CHECK_LIB)
    set tolerance $::env(VIEW_CHECK_TOLERANCE)

    # Read the kit and the block's views
    read_lef $tech_lef
    foreach lef $cell_lefs {
      read_lef $lef
    }
    read_lef $view_dir/nba_top.lef
    read_timing $corner
    read_liberty $lib_file
    read_verilog $case_dir/nba_view_check.v
    link_design nba_view_check

    # Place the block in a larger die
    set block [ord::get_db_block]
    set top_inst [$block findInst u_top]
    set master [$top_inst getMaster]
    set block_width [expr {[$master getWidth] / 1000.0}]
    set block_height [expr {[$master getHeight] / 1000.0}]
    set margin 30.24
    set die_width [expr {$block_width + 2 * $margin}]
    set die_height [expr {$block_height + 2 * $margin}]
    initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
      -core_area [list 1.08 1.08 [expr {$die_width - 1.08}] [expr {$die_height - 1.08}]] -site $site
    source $tracks_file
    place_macro -macro_name u_top -location [list $margin $margin] -orientation R0 -exact
    puts [format "view check: nba_top %.3f x %.3f um placed at (%.2f, %.2f) in a die of %.3f x %.3f um" \
      $block_width $block_height $margin $margin $die_width $die_height]

    # Place each outside register next to its pin
    # The legalizer and the placement check take the block's whole bounding
    # box as taken, the notch included, since the kit has no OVERLAP layer
    # to give the outline. Registers at the notch's pins therefore stand in
    # the notch's mouth, below the bounding box.
    set offsets {north {0 1.5} west {-4 0} notch_west {5 0} notch_east {-6 0} notch_ceiling {0 0}}
    foreach entry $checked {
      lassign $entry group port direction edge checks
      set iterm [$top_inst findITerm $port]
      if {$iterm eq "NULL"} {
        error "view check: nba_top has no pin $port in $view_dir/nba_top.lef"
      }
      set box [$iterm getBBox]
      lassign [dict get $offsets $edge] dx dy
      set x [expr {([$box xMin] + [$box xMax]) / 2000.0 + $dx}]
      set y [expr {([$box yMin] + [$box yMax]) / 2000.0 + $dy}]
      if {[string match notch_* $edge]} {
        set y [expr {$margin - 3.0}]
      }
      place_inst -name [outside_register $port] -location [list $x $y]
      dict set pin_at $port [list $x $y]
    }
    detailed_placement
    check_placement -verbose

    # Check that each register stayed near its pin
    set strays 0
    foreach entry $checked {
      lassign $entry group port direction edge checks
      set inst [$block findInst [outside_register $port]]
      lassign [$inst getLocation] x y
      lassign [dict get $pin_at $port] pin_x pin_y
      set moved [expr {hypot($x / 1000.0 - $pin_x, $y / 1000.0 - $pin_y)}]
      if {$moved > 10.0} {
        puts [format "view check: %s moved %.1f um from its place at %s" [$inst getName] $moved $port]
        incr strays
      }
    }
    gate view_check_placement [expr {$strays == 0}] "$strays of [llength $checked] outside registers moved over 10 um"

    # Time with the block's Liberty view
    read_checked_sdc $wrapper_sdc
    set_propagated_clock [all_clocks]
    set model [boundary_figures]

    # Compare with flat timing
    set flat [dict create]
    set channel [open $flat_figures]
    while {[gets $channel line] >= 0} {
      lassign [split $line "\t"] port check slack far
      dict set flat $port $check [list $slack $far]
    }
    close $channel
    set rows {}
    set misses 0
    set worst 0.0
    foreach entry $checked {
      lassign $entry group port direction edge checks
      foreach check $checks {
        if {![dict exists $flat $port $check]} {
          error "view check: no flat figure for $port $check in $flat_figures"
        }
        lassign [dict get $flat $port $check] flat_slack far
        lassign [dict get $model $port $check] model_slack
        if {$flat_slack eq "NA" || $model_slack eq "NA"} {
          set gap NA
          set verdict miss
        } else {
          set gap [expr {$model_slack - $flat_slack}]
          set worst [expr {max($worst, abs($gap))}]
          set verdict [expr {abs($gap) <= $tolerance ? "ok" : "miss"}]
        }
        if {$verdict eq "miss"} {
          incr misses
        }
        lappend rows [list $group $port $check $flat_slack $model_slack $gap $verdict $far]
      }
    }

    # Print the table
    set report $work_dir/view_check_[file rootname [file tail $lib_file]].txt
    set channel [open $report w]
    set heading [format "%-10s %-16s %-6s %10s %10s %8s %-5s %s" group port check flat model gap "" "far end in flat timing"]
    foreach channel_out [list stdout $channel] {
      puts $channel_out "view check at $corner, [file tail $lib_file] against flat timing, tolerance $tolerance ps (slacks in ps)"
      puts $channel_out $heading
      foreach row $rows {
        lassign $row group port check flat_slack model_slack gap verdict far
        set gap_text NA
        if {$gap ne "NA"} {
          set gap_text [format %+.2f $gap]
        }
        puts $channel_out [format "%-10s %-16s %-6s %10s %10s %8s %-5s %s" \
          $group $port $check $flat_slack $model_slack $gap_text $verdict $far]
      }
    }
    close $channel
    gate view_check_$name [expr {$misses == 0}] \
      [format "%d of %d figures off flat timing by over %s ps, largest gap %.2f ps" $misses [llength $rows] $tolerance $worst]
  }

  default {
    error "view check: unknown side $side, expected flat or model"
  }
}
