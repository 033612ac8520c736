# Clock insertion delay and skew
#
# Insertion delay is a sink's clock arrival counted from the clock's edge at
# its source, taken midway between the early and the late arrival, as the
# port budgets read it. Registers are read through the budget helper's
# ::clock_arrival::sinks, which the constraints source; the memories' clock
# pins, which it leaves out, are read here in the same way. Memories that
# this clock does not reach are counted and named as such. A group's
# spread is its latest minus its earliest arrival. The worst skew between a
# launching and a capturing register, which report_clock_skew gives, is
# written beside. Every figure is in ps, at the one corner of the session.

# Arrival at a macro's clock pin, midway between early and late
# A session with several corners names the one to read.
proc clock_arrival_at_pin {pin clock_name {scene {}}} {
  set clock [lindex [get_clocks $clock_name] 0]
  set head "($clock_name ^) r "
  set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set scene_args [expr {$scene eq {} ? {} : [list -scene $scene]}]
  with_output_to_variable text [list report_arrival -digits 6 {*}$scene_args $pin]
  set at [string first $head $text]
  if {$at < 0} {
    return {}
  }
  if {[scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "clock arrivals: unread arrival of $clock_name at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2 - $rise}]
}

# Print the arrivals of each group of sinks
# group_of names the group of a sink from its full pin name and its kind.
# memory_masters is the pattern of the memories' cell names. Each line
# starts with "clock:" and the label, so that make can collect them.
proc report_clock_arrivals {label group_of memory_masters report_file} {
  set ::clock_tree_built 1
  set channel [open $report_file w]
  set clocks 0
  foreach clock [all_clocks] {
    if {[$clock is_virtual]} {
      continue
    }
    set name [get_name $clock]
    set found [::clock_arrival::sinks $name]
    if {[dict size $found] != 1} {
      error "clock arrivals: $name has arrivals at [dict size $found] corners, not one"
    }
    set times {}
    set unreached 0
    dict for {pin time} [lindex [dict values $found] 0] {
      dict lappend times [{*}$group_of [get_full_name $pin] registers] $time
    }
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ $memory_masters"] {
      foreach pin [get_pins -of_objects $cell] {
        if {![sta::is_clock $pin]} {
          continue
        }
        set time [clock_arrival_at_pin $pin $name]
        if {$time eq {}} {
          incr unreached
        } else {
          dict lappend times [{*}$group_of [get_full_name $pin] memories] $time
        }
      }
    }
    if {$unreached > 0} {
      set line "clock: $label $name does not reach $unreached memory clock pins"
      puts $line
      puts $channel $line
    }
    if {[dict size $times] == 0} {
      error "clock arrivals: $name reaches no register or memory"
    }
    set all {}
    foreach group [lsort [dict keys $times]] {
      set values [dict get $times $group]
      lappend all {*}$values
      report_arrival_line $channel $label $name $group $values
    }
    report_arrival_line $channel $label $name "all sinks" $all
    puts $channel "\nreport_clock_skew -clock $name"
    with_output_to_variable skew [list report_clock_skew -clock $name -digits 1]
    puts $channel $skew
    incr clocks
  }
  close $channel
  if {$clocks == 0} {
    error "clock arrivals: no clock to report"
  }
  puts "clock: $label wrote $report_file"
}

proc report_arrival_line {channel label clock group values} {
  set count [llength $values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  set line [format "clock: %s %s %s: %d sinks, insertion %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
    $label $clock $group $count $low $high $mean [expr {$high - $low}]]
  puts $line
  puts $channel $line
}
