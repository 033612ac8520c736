# Test of the M1 notch search
# The case holds one net with two patches a cut apart, which must be found,
# and two that must not: one patch alone, and two patches far apart.

source flow/m1_notch.tcl
read_lef $::env(TECH_LEF)
read_def $::env(NOTCH_CASE)
set notches [find_m1_notches]
puts "m1 notch test: found $notches"
if {[llength $notches] != 1 || [lindex $notches 0 0] ne "notched"} {
  error "m1 notch test: expected the net notched alone, found [llength $notches]: $notches"
}
puts "m1 notch test: the search found the notched net alone, as expected"
