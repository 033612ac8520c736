# Equivalence of a routed netlist

package require json
lassign $argv design result_dir tech_dir design_file
set rtl_files [lrange $argv 4 end]
set removed $::env(EQUIV_REMOVED)
set held $::env(EQUIV_HELD)
set budget $::env(EQUIV_BUDGET)
set box_pins [expr {[info exists ::env(EQUIV_BOX_PINS)] ? $::env(EQUIV_BOX_PINS) : ""}]
set golden_x [expr {[info exists ::env(EQUIV_GOLDEN_X)] ? $::env(EQUIV_GOLDEN_X) : "free"}]
set netlist [expr {[info exists ::env(EQUIV_NETLIST)] ? $::env(EQUIV_NETLIST) : "$result_dir/final.v"}]
set work_dir [expr {[info exists ::env(EQUIV_WORK)] ? $::env(EQUIV_WORK) : "$result_dir/equiv"}]
source $tech_dir/tech.tcl

# Work in the real folder
# eqcheck refuses a path through a symbolic link and inputs beside its job,
# so it runs under the resolved build folder with its inputs one below.
set work [file normalize $work_dir]
set inputs [file join $work in]
file delete -force $work
file mkdir $inputs
puts "equiv: $design from $netlist in $work"

# Write the reference
# Cell libraries go first, because the first library sets the time unit.
set libraries [lmap library [concat $cell_libs(ss) $macro_libs] {file normalize $library}]
set library_args {}
foreach library $libraries {
  lappend library_args --lib $library
}
set remove_args {}
foreach port $removed {
  lappend remove_args --remove-port $port
}
exec gatesyn ref --top $design {*}$library_args {*}$remove_args -o $inputs/ref.v \
  --findings $inputs/ref.findings {*}$rtl_files >@ stdout 2>@ stderr
puts "equiv: wrote the reference, findings in $inputs/ref.findings"

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# List the unknowns of the reference
# Under golden_x dont_care the netlist may take any value where these are
# seen at a compared point.
foreach finding [split [read_file $inputs/ref.findings] "\n"] {
  if {[lindex $finding 0] in {x undriven full_case parallel_case}} {
    puts "equiv: reference finding ($golden_x): $finding"
  }
}

# Take ports off a netlist
# The RTL ties the scan outputs low, and layout drives them from the chain,
# so they leave the port list and stay in the body as wires.
proc without_ports {netlist ports} {
  if {![regexp -indices {\mmodule\s+\S+\s*\(} $netlist header]} {
    error "no module header"
  }
  set open [lindex $header 1]
  set close [string first ")" $netlist $open]
  set names [lmap name [split [string range $netlist [expr {$open + 1}] [expr {$close - 1}]] ,] {string trim $name}]
  set kept [lmap name $names {expr {$name in $ports ? [continue] : $name}}]
  set body [string range $netlist [expr {$close + 1}] end]
  foreach port $ports {
    if {![regsub -line "^(\\s*)output(\\s+\\\[\[^\]\]*\\\])?\\s+$port;" $body "\\1wire\\2 $port;" body]} {
      error "no output $port"
    }
  }
  return "[string range $netlist 0 $open][join $kept ",\n    "])$body"
}

# Find each instance of a cell
# Gives the start and end of every statement that places the cell, with
# the instance name, in the order of the text.
proc instances {netlist cell} {
  set found {}
  foreach {statement name} [regexp -all -inline -indices "\\m$cell\\s+(\\S+)\\s*\\(" $netlist] {
    set end [string first ");" $netlist [lindex $statement 1]]
    lappend found [lindex $statement 0] [expr {$end + 1}] [string range $netlist {*}$name]
  }
  return $found
}

proc pin_net {statement pin} {
  if {![regexp "\\.$pin\\((\[^)\]*)\\)" $statement -> net]} {
    return ""
  }
  return $net
}

# Reconnect box pins as synthesis left them
# Layout threads the scan chain through each box's scan input, which the
# RTL drives from a port. With the scan enable held the box ignores that
# pin, and its own check proves it, so the copy takes back the port.
proc restore_box_pins {netlist synthesized box_pins} {
  foreach box_pin $box_pins {
    lassign [split $box_pin /] box pin
    set sources {}
    foreach {start end name} [instances $synthesized $box] {
      set net [pin_net [string range $synthesized $start $end] $pin]
      regexp {^[^\[]*} $net port
      if {$port eq "" || ![regexp -line "^\\s*input(\\s+\\\[\[^\]\]*\\\])?\\s+$port;" $synthesized]} {
        error "$name.$pin is driven by $net in synthesis, which is no input port"
      }
      dict set sources $name $net
    }
    set restored ""
    set last 0
    set count 0
    foreach {start end name} [instances $netlist $box] {
      if {![dict exists $sources $name]} {
        error "$name is not in the synthesized netlist"
      }
      set statement [string range $netlist $start $end]
      if {![regexp -indices "\\.$pin\\((\[^)\]*)\\)" $statement -> connection]} {
        error "$name has no pin $pin"
      }
      set statement [string replace $statement {*}$connection [dict get $sources $name]]
      append restored [string range $netlist $last [expr {$start - 1}]] $statement
      set last [expr {$end + 1}]
      incr count
    }
    if {$count == 0 || $count != [dict size $sources]} {
      error "$box: [dict size $sources] instances in synthesis, $count in layout"
    }
    set netlist $restored[string range $netlist $last end]
    puts "equiv: $count $box.$pin pins reconnected as synthesized"
  }
  return $netlist
}

# Find the pins that read a net
# Gives the cell, the pin and the cell's output net of each reader.
proc readers {netlist net} {
  set found {}
  set name [regsub -all {[][\\.*+?(){}|^$]} $net {\\&}]
  foreach {match pin} [regexp -all -inline -indices "\\.(\\w+)\\(\\s*$name\\s*\\)" $netlist] {
    set start [expr {[string last ";" $netlist [lindex $match 0]] + 1}]
    set end [string first ");" $netlist [lindex $match 1]]
    set statement [string range $netlist $start $end]
    set pin [string range $netlist {*}$pin]
    regexp {^\s*(\S+)} $statement -> cell
    if {$pin ni {Y Q QN}} {
      lappend found $cell $pin [pin_net $statement Y]
    }
  }
  return $found
}

# Check that a net reaches only scan inputs
# Buffers on the way are followed, and a net that nothing reads passes.
proc scan_only {netlist net} {
  foreach {cell pin output} [readers $netlist $net] {
    if {$pin eq "SI"} {
      continue
    }
    if {[string match BUF* $cell] && $pin eq "A" && [scan_only $netlist $output]} {
      continue
    }
    return 0
  }
  return 1
}

# Bypass the scan lockup latches
# They pass the chain from one clock tree to the next, so the copy makes
# each a wire. A latch whose output reaches more than scan inputs stops
# the check, because bypassing it would hide a change of function.
proc bypass_latches {netlist cell} {
  set bypassed ""
  set last 0
  set count 0
  foreach {start end name} [instances $netlist $cell] {
    set statement [string range $netlist $start $end]
    set input [pin_net $statement D]
    set output [pin_net $statement Q]
    if {$output ne "" && ![scan_only $netlist $output]} {
      error "the latch $name reaches more than scan inputs"
    }
    append bypassed [string range $netlist $last [expr {$start - 1}]]
    if {$output ne ""} {
      append bypassed "assign $output = $input;"
    }
    set last [expr {$end + 1}]
    incr count
  }
  puts "equiv: $count lockup latches bypassed"
  return $bypassed[string range $netlist $last end]
}

# Copy the netlists
set synthesized [without_ports [read_file $result_dir/synth.v] $removed]
write_file $inputs/synth.v $synthesized
set routed [without_ports [read_file $netlist] $removed]
set routed [restore_box_pins $routed $synthesized $box_pins]
write_file $inputs/net.v [bypass_latches $routed $lockup_latch]

# Copy the synthesis stages as hints
file copy $result_dir/synth_stages $inputs/stages

# Write the jobs
set clocks {}
foreach clock [dict get [json::json2dict [read_file $design_file]] clocks] {
  lappend clocks [dict get $clock port]
}
set constants {}
foreach {port value} $held {
  lappend constants "$port: $value"
}
set common [list \
  "verilog_design1_top: $design" \
  "verilog_design2_top: $design" \
  "liberty_files: \[[join [lmap library $libraries {string cat ' $library '}] {, }]\]" \
  "clock: \[[join $clocks {, }]\]" \
  "constants: {[join $constants {, }]}" \
  "threads: $::env(THREADS)" \
  "budget_wall_s: $budget"]

# Layout against synthesis
# Layout keeps every register name, so registers are paired one to one.
# The control rule is off, because the routed netlist lets a register's
# data input pulse where the synthesized one cannot, and static timing
# covers such pulses.
write_file $work/layout.yaml [join [concat [list \
  "input_paths: \['in/synth.v', 'in/net.v'\]" \
  "registers: paired" \
  "control_rule: off" \
  "report_json: layout.json" \
  "log_file: layout.log"] $common] "\n"]\n

# RTL against layout
write_file $work/rtl.yaml [join [concat [list \
  "input_paths:" \
  "  - \['in/ref.v', 'in/ref.v.boxes'\]" \
  "  - \['in/net.v', 'in/ref.v.boxes'\]" \
  "mode: replace" \
  "golden_x: $golden_x" \
  "coarse_cells: true" \
  "hints: \['in/stages'\]" \
  "report_json: rtl.json" \
  "log_file: rtl.log"] $common] "\n"]\n

# Read the open items before leaving the project folder
set pending_rows {}
if {[file exists signoff/pending]} {
  set pending_rows [split [read_file signoff/pending] "\n"]
}
proc pending_row {key} {
  foreach row $::pending_rows {
    if {[lindex [split $row] 0] eq $key} {
      return $row
    }
  }
  return ""
}

# Run the checks
# Only exit 0 is a proof: 2 means no answer within the budget. Both jobs
# run, and the first failure sets the exit code.
cd $work
proc run_job {name} {
  set start [clock seconds]
  set status [catch {exec eqcheck --config $name.yaml >@ stdout 2>@ stderr} message options]
  set code 0
  if {$status} {
    set code 1
    set error_code [dict get $options -errorcode]
    if {[lindex $error_code 0] eq "CHILDSTATUS"} {
      set code [lindex $error_code 2]
    }
  }
  puts "equiv: $name exit $code after [expr {[clock seconds] - $start}] s, report in [pwd]/$name.json"
  return $code
}
set failure 0
foreach name {layout rtl} {
  set code [run_job $name]
  if {$code == 0} {
    continue
  }
  # Let no answer (exit 2) through only where the pending list names it,
  # and say so. A difference or a refused input always fails.
  set key equiv_${design}_$name
  if {$code == 2 && [pending_row $key] ne ""} {
    puts "equiv: $name has no proof (exit $code); open item in signoff/pending: [pending_row $key]"
    continue
  }
  if {$failure == 0} {
    set failure $code
  }
}
exit $failure
