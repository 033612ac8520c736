# Setup and hold windows on buffered data paths
#
# Not sourced by the flow. Run top-window-probe called close_windows at the
# end of the top's clock-tree stage, where it met the stage's gate, but the
# route stage then missed its own by more than before (runs/
# top-window-probe.rst); the script stays for that record.
#
# Hold repair pads an end with whole buffers. On the top's row inputs into
# the slices one BUFx2 of the regular flavour costs about 28 ps at SS for
# 11.5 ps at FF, and the window between the stage's setup margin and its
# hold target is narrower than one such step: the repair leaves one end
# over by a buffer (setup short) and the next one under (hold short).
# A buffer's flavour and size move its delay in finer steps, and at other
# ratios: from the regular to the super-low flavour a BUFx2 gains about
# 11 ps at SS for 3 ps at FF, and a larger size adds a few ps at both.
#
# balance_windows takes each end under the setup target at the setup
# corner or under the hold target at the hold corner, and tries every
# buffer on its setup and hold paths in every size and flavour of the
# list. It keeps the change that raises the end's worse margin, min(setup -
# setup target, hold - hold target), the most, while the setup and hold
# slack through the buffer stay at or above the targets or do not fall,
# and repeats until no change gains. Sizes change footprints, so the
# caller legalises afterwards.

set window_sizes {BUFx2 BUFx3 BUFx4f BUFx5 BUFx6f}
set window_flavours {_R _L _SL}

proc window_slack {pin kind} {
  set slack [get_property $pin slack_$kind]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e30
  }
  return $slack
}

# Masters that a buffer may take: every size and flavour in the lists that
# the library has and the set-up does not bar
proc window_masters {} {
  set masters {}
  foreach size $::window_sizes {
    foreach flavour $::window_flavours {
      set name ${size}_ASAP7_75t$flavour
      if {[get_lib_cells -quiet */$name] eq ""} {
        continue
      }
      set barred 0
      foreach pattern $::dont_use {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      if {!$barred} {
        lappend masters $name
      }
    }
  }
  if {[llength $masters] < 2} {
    error "window: fewer than two buffer masters to choose from"
  }
  return $masters
}

# Buffers that drive a pin on a data path to the end
proc window_buffers {end_pin} {
  set insts {}
  foreach {kind corner} [list max $::window_setup_corner min $::window_hold_corner] {
    foreach path_end [find_timing_paths -to $end_pin -path_delay $kind -corner $corner] {
      foreach pin [[$path_end path] pins] {
        if {![$pin is_driver] || [$pin is_top_level_port]} {
          continue
        }
        set inst [$pin instance]
        if {$inst eq "NULL" || [lsearch -exact $insts $inst] >= 0} {
          continue
        }
        if {[get_property [get_lib_cells -of_objects $inst] is_buffer]} {
          lappend insts $inst
        }
      }
    }
  }
  return $insts
}

proc window_margin {end_pin setup_target hold_target} {
  return [expr {min([window_slack $end_pin max] - $setup_target, [window_slack $end_pin min] - $hold_target)}]
}

# With same_size set, a buffer keeps its size and footprint and changes its
# flavour only, so that no cell moves and no wire changes.
proc balance_windows {setup_target hold_target setup_corner hold_corner same_size} {
  set ::window_same_size $same_size
  set ::window_setup_corner $setup_corner
  set ::window_hold_corner $hold_corner
  set masters [window_masters]
  set ends {}
  foreach {kind corner target} [list max $setup_corner $setup_target min $hold_corner $hold_target] {
    foreach path_end [find_timing_paths -path_delay $kind -corner $corner -group_path_count 100000 \
                        -endpoint_path_count 1 -slack_max $target] {
      set pin [$path_end pin]
      if {[lsearch -exact $ends $pin] < 0} {
        lappend ends $pin
      }
    }
  }
  set changes 0
  set left {}
  foreach end_pin $ends {
    set end_name [get_full_name $end_pin]
    set first [window_margin $end_pin $setup_target $hold_target]
    set margin $first
    set buffers [window_buffers $end_pin]
    while {$margin < 0} {
      set best {}
      set best_margin $margin
      foreach inst $buffers {
        set from [get_name [get_lib_cells -of_objects $inst]]
        set out [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]
        set through_setup [window_slack $out max]
        set through_hold [window_slack $out min]
        set size [regsub {_ASAP7_75t_.*} $from ""]
        foreach to $masters {
          if {$to eq $from || ($::window_same_size && ![string match ${size}_* $to])} {
            continue
          }
          replace_cell $inst $to
          set new_margin [window_margin $end_pin $setup_target $hold_target]
          if {$new_margin > $best_margin + 0.05
              && [window_slack $out max] >= min($setup_target, $through_setup)
              && [window_slack $out min] >= min($hold_target, $through_hold)} {
            set best [list $inst $from $to]
            set best_margin $new_margin
          }
          replace_cell $inst $from
        }
      }
      if {$best eq ""} {
        break
      }
      lassign $best inst from to
      replace_cell $inst $to
      incr changes
      set margin $best_margin
    }
    set setup [window_slack $end_pin max]
    set hold [window_slack $end_pin min]
    puts [format "window: %s margin %.2f -> %.2f ps, setup %.2f, hold %.2f ps" \
      $end_name $first $margin $setup $hold]
    if {$margin < 0} {
      lappend left [list $end_name $setup $hold]
    }
  }
  set what [expr {$same_size ? "flavours" : "sizes and flavours"}]
  puts "window: $what, [llength $ends] ends under setup $setup_target ps at $setup_corner or hold $hold_target ps at $hold_corner, $changes buffers changed, [llength $left] still under"
  return $left
}

# Rounds of balance_windows with legalisation between
# Each round changes flavours first, then sizes for the ends that
# flavours leave under, then legalises and estimates the wires again with
# the caller's script. Legalising moves a few cells and takes a little
# setup from some ends, which the next round mends. A last pass changes
# flavours only, so that the result needs no legalising.
proc close_windows {setup_target hold_target setup_corner hold_corner rounds legalise} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set left [balance_windows $setup_target $hold_target $setup_corner $hold_corner 1]
    if {$left eq ""} {
      break
    }
    balance_windows $setup_target $hold_target $setup_corner $hold_corner 0
    uplevel #0 $legalise
    puts [format "window: round %d legalised, setup WNS %.2f ps, hold WNS %.2f ps" \
      $round [sta::worst_slack -max] [sta::worst_slack -min]]
  }
  set left [balance_windows $setup_target $hold_target $setup_corner $hold_corner 1]
  foreach end $left {
    puts [format "window: left %s at setup %.2f ps, hold %.2f ps" {*}$end]
  }
  return $left
}
