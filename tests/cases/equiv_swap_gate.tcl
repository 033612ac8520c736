# Changed gate before a register

# Copies a netlist with the first gate of one kind that drives a register's
# data pin turned into another kind with the same pins (AND2x2 into OR2x2).
# A pattern can narrow the registers by name.
lassign $argv source target from to pattern
if {$pattern eq ""} {
  set pattern *
}
set channel [open $source]
set netlist [read $channel]
close $channel

# Collect the data nets of the registers
set data_nets {}
set registers 0
foreach {statement cell name pins} [regexp -all -inline {\n\s*((?:SDF|DFF)\w*)\s+(\S+)\s*\(([^;]*)\);} $netlist] {
  if {[string match $pattern $name] && [regexp {\.D\(([^)]*)\)} $pins -> net]} {
    dict set data_nets [string trim $net] $name
    incr registers
  }
}
puts "equiv_swap_gate: $registers registers on [dict size $data_nets] data nets"

# Change the first gate that drives one
set gate "\\n\\s*(${from}_\\w+)\\s+(\\S+)\\s*\\((\[^;\]*)\\);"
foreach {statement cell name pins} [regexp -all -inline -indices $gate $netlist] {
  if {![regexp {\.Y\(([^)]*)\)} [string range $netlist {*}$pins] -> net]} {
    continue
  }
  set net [string trim $net]
  if {[dict exists $data_nets $net]} {
    set old [string range $netlist {*}$cell]
    set new [string map [list $from $to] $old]
    puts "equiv_swap_gate: [string range $netlist {*}$name] $old is now $new, before [dict get $data_nets $net]"
    set netlist [string replace $netlist {*}$cell $new]
    set channel [open $target w]
    puts -nonewline $channel $netlist
    close $channel
    exit 0
  }
}
puts stderr "equiv_swap_gate: no $from drives a register"
exit 1
