# Hold padding by threshold flavour
#
# The routed repair leaves some hold ends under its margin (it reports
# them and goes on). On the release's top these were 98 row inputs of the
# slices, with 20 ps or more of setup in hand at SS, where one more buffer
# costs about 18 ps at SS for 9 ps at FF: too coarse for the repair's
# setup margin. A buffer's slower flavour has the same footprint and pins,
# so it needs no new wire, and adds a few ps at FF for about twice that at
# SS.
#
# pad_hold_by_vt takes each hold end under the target at the hold corner,
# walks its data path from the end backwards and gives buffers the next
# slower flavour (_SL to _L to _R), one at a time, while the end's setup
# slack and the setup slack through the buffer stay at or above the floor.
# A change that gains no hold or breaks the floor is taken back.

# In the kit the flavours run from fast to slow as SLVT, LVT, RVT: BUFx2
# at FF has a first cell_rise entry of 9.86 ps in SLVT, 10.97 ps in LVT
# and 12.83 ps in RVT.
set vt_slower {_SL _L _L _R}

# The next slower flavour of a master, or "" where there is none
proc vt_slower_master {name} {
  foreach {from to} $::vt_slower {
    if {[string match "*_ASAP7_75t$from" $name]} {
      set slower [string range $name 0 end-[string length $from]]$to
      if {[get_lib_cells -quiet */$slower] ne ""} {
        return $slower
      }
      return ""
    }
  }
  return ""
}

# Whether a cell is a plain buffer: one input, one output, output follows
# the input
proc vt_is_buffer {inst} {
  set cell [get_lib_cells -of_objects $inst]
  return [get_property $cell is_buffer]
}

proc vt_slack {pin kind} {
  set slack [get_property $pin slack_$kind]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e30
  }
  return $slack
}

proc pad_hold_by_vt {target setup_floor hold_corner} {
  set ends [find_timing_paths -path_delay min -corner $hold_corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $target]
  set swaps 0
  set left {}
  foreach end $ends {
    set path [$end path]
    set pins [$path pins]
    set end_pin [lindex $pins end]
    set end_name [get_full_name [$end_pin instance]]/[get_name $end_pin]
    set hold [vt_slack $end_pin min]
    # Cells on the data path, from the end backwards
    set insts {}
    foreach pin [lreverse [lrange $pins 1 end-1]] {
      set inst [$pin instance]
      if {$inst ne "NULL" && [$pin is_driver] && [lsearch -exact $insts $inst] < 0} {
        lappend insts $inst
      }
    }
    set progress 1
    while {$hold < $target && $progress} {
      set progress 0
      foreach inst $insts {
        if {![vt_is_buffer $inst]} {
          continue
        }
        set cell [get_lib_cells -of_objects $inst]
        set from [get_name $cell]
        set to [vt_slower_master $from]
        if {$to eq ""} {
          continue
        }
        replace_cell $inst $to
        set out [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]
        set new_hold [vt_slack $end_pin min]
        set setup [vt_slack $end_pin max]
        set through [vt_slack $out max]
        if {$new_hold > $hold && $setup >= $setup_floor && $through >= $setup_floor} {
          incr swaps
          puts [format "hold vt: %s %s -> %s, %s hold %.2f -> %.2f ps, setup %.2f ps" \
            [get_full_name $inst] $from $to $end_name $hold $new_hold $setup]
          set hold $new_hold
          set progress 1
          break
        }
        replace_cell $inst $from
      }
    }
    if {$hold < $target} {
      lappend left [list $end_name $hold]
    }
  }
  puts "hold vt: [llength $ends] ends under $target ps at $hold_corner, $swaps swaps, [llength $left] still under"
  foreach end $left {
    puts [format "hold vt: left %s at %.2f ps" {*}$end]
  }
  return $left
}
