# Equivalence of a routed netlist

package require json
lassign $argv design result_dir tech_dir
set rtl_files [lrange $argv 3 end]
set removed $::env(EQUIV_REMOVED)
set held $::env(EQUIV_HELD)
set budget $::env(EQUIV_BUDGET)
source $tech_dir/tech.tcl

# Work in the real folder
# eqcheck refuses a path through a symbolic link and inputs beside its job,
# so it runs under the resolved build folder with its inputs one below.
set work [file normalize [file join $result_dir equiv]]
set inputs [file join $work in]
file delete -force $work
file mkdir $inputs
puts "equiv: $design in $work"

# Write the reference
# Cell libraries go first, because the first library sets the time unit.
set libraries [concat $cell_libs(ss) $macro_libs]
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

# Copy the netlists without the scan outputs
# The RTL ties them low, and layout drives them from the chain.
proc copy_without_ports {source target ports} {
  set channel [open $source]
  set netlist [read $channel]
  close $channel
  set header_end [string first ";" $netlist]
  set header [string range $netlist 0 $header_end]
  set body [string range $netlist [expr {$header_end + 1}] end]
  foreach port $ports {
    regsub -all "\\m$port,\\s*" $header {} header
    regsub -line "^(\\s*)output\\s+$port;" $body "\\1wire $port;" body
  }
  set channel [open $target w]
  puts -nonewline $channel $header$body
  close $channel
}
copy_without_ports $result_dir/final.v $inputs/net.v $removed
copy_without_ports $result_dir/synth.v $inputs/synth.v $removed

# Copy the synthesis stages as hints
file copy $result_dir/synth_stages $inputs/stages

# Write the jobs
set design_file [open designs/$design.json]
set clocks {}
foreach clock [dict get [json::json2dict [read $design_file]] clocks] {
  lappend clocks [dict get $clock port]
}
close $design_file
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
proc write_job {file lines} {
  set channel [open $file w]
  puts $channel [join $lines "\n"]
  close $channel
}

# Layout against synthesis
# Layout keeps every register name, so registers are paired one to one.
# The control rule is off, because the routed netlist lets a register's
# data input pulse where the synthesized one cannot, and static timing
# covers such pulses.
write_job $work/layout.yaml [concat [list \
  "input_paths: \['in/synth.v', 'in/net.v'\]" \
  "registers: paired" \
  "control_rule: off" \
  "report_json: layout.json" \
  "log_file: layout.log"] $common]

# RTL against layout
write_job $work/rtl.yaml [concat [list \
  "input_paths:" \
  "  - \['in/ref.v', 'in/ref.v.boxes'\]" \
  "  - \['in/net.v', 'in/ref.v.boxes'\]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "hints: \['in/stages'\]" \
  "report_json: rtl.json" \
  "log_file: rtl.log"] $common]

# Read the open items before leaving the project folder
set pending_rows {}
if {[file exists signoff/pending]} {
  set channel [open signoff/pending]
  set pending_rows [split [read $channel] "\n"]
  close $channel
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
# Only exit 0 is a proof: 2 means no answer within the budget.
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
foreach name {layout rtl} {
  set code [run_job $name]
  if {$code == 0} {
    continue
  }
  # Let a miss through only where the pending list names it, and say so.
  set key equiv_${design}_$name
  if {[pending_row $key] ne ""} {
    puts "equiv: $name has no proof (exit $code); open item in signoff/pending: [pending_row $key]"
    continue
  }
  exit $code
}
