# Layout set-up shared by the stages

source $::env(TECH_DIR)/tech.tcl
source $::env(LAYOUT_HOOKS)
source flow/margins.tcl
# The level's wire table, fitted by scripts/rc_fit.py to the extraction of
# its routed layout, serves every estimate of the level
set rc_file flow/rc/$::env(DESIGN).tcl
set design $::env(DESIGN)
set result_dir $::env(RESULT_DIR)
set sdc_file $::env(SDC_FILE)
file mkdir $result_dir

# Read the physical views
proc read_physical {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
}

# Read timing views
# With several corners each gets its own libraries; the SRAM views are
# typical only and serve every corner.
proc read_timing {corners} {
  set ::session_corners $corners
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    foreach lib [concat $::cell_libs($corner) $::macro_libs] {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
}

# Open the database of an earlier stage
proc open_stage {stage {corners ss}} {
  read_timing $corners
  read_db $::result_dir/$stage.odb
  puts "stage: opened $::result_dir/$stage.odb at corners $corners"
}

# Flow gates
# Each gate ends the stage with an error when its check fails. Slack and
# router violations can be let through by a row of signoff/pending whose
# first word is the gate's key and whose second is the worst figure
# allowed (ps of slack, or a violation count), followed by the reason.
set pending_file signoff/pending
if {[info exists ::env(FLOW_PENDING)]} {
  set pending_file $::env(FLOW_PENDING)
}

# Stop on a failed gate
proc gate {key passed detail} {
  if {!$passed} {
    error "gate: $key failed, $detail"
  }
  puts "gate: $key passed, $detail"
}

# Look up the allowed figure of a key
proc pending_limit {key default} {
  if {![file exists $::pending_file]} {
    return $default
  }
  set channel [open $::pending_file]
  set rows [split [read $channel] "\n"]
  close $channel
  foreach row $rows {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s} $row -> name figure] && $name eq $key} {
      puts "gate: $key allows $figure by $::pending_file"
      return $figure
    }
  }
  return $default
}

# Read constraints that must all match
# The timer only warns where a name or pattern finds nothing, and the
# command it belongs to then constrains less than it says.
proc read_checked_sdc {file} {
  utl::teeStringBegin
  set failed [catch {read_sdc $file} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error $message
  }
  set misses [regexp -all -line -inline {^\[WARNING STA-[0-9]+\] .*(?:not found|does nothing).*$} $log]
  gate sdc_matches [expr {[llength $misses] == 0}] \
    "[llength $misses] empty patterns in $file[join [lmap miss $misses {string cat "\n  " $miss}] {}]"
}

# Check constraints for gaps
# Unconstrained endpoints, unclocked registers, missing port delays and
# combinational loops all fail. Scan inputs (SI) are passed over, because
# the chain's first flop can read as unconstrained from the scan input
# port, and the shift constraints time the chain at sign-off.
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose
  set log [utl::teeStringEnd]
  set faults {}
  set unconstrained 0
  foreach line [split $log "\n"] {
    if {[regexp {^Warning: .*unconstrained endpoint} $line]} {
      set unconstrained 1
    } elseif {[regexp {^Warning: } $line]} {
      set unconstrained 0
      lappend faults $line
    } elseif {$unconstrained && [regexp {^\s+(\S+)$} $line -> pin] && ![string match */SI $pin]} {
      lappend faults "unconstrained $pin"
    }
  }
  gate constraints [expr {[llength $faults] == 0}] \
    "[llength $faults] faults from check_setup[join [lmap fault [lrange $faults 0 19] {string cat "\n  " $fault}] {}]"
}

# Check that every cell has its supplies
proc check_supplies {} {
  set floating {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  gate supplies [expr {[llength $floating] == 0}] \
    "[llength $floating] supply pins unconnected [lrange $floating 0 9]"
}

# Check setup and hold slack over all corners
# Setup must meet the stage's margin where the stage has one, and hold
# must not fail. Setup and hold have keys of their own in signoff/pending.
proc gate_slack {stage} {
  set key flow_slack_${::design}_$stage
  set hold_key flow_hold_${::design}_$stage
  set margin 0
  if {[dict exists $::stage_margins $::design $stage]} {
    set margin [stage_margin $stage]
  }
  set limit [pending_limit $key $margin]
  set hold_limit [pending_limit $hold_key 0]
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set detail [format "setup WNS %.1f ps, hold WNS %.1f ps, setup limit %s ps, hold limit %s ps" \
    $setup $hold $limit $hold_limit]
  gate $key [expr {$setup >= $limit}] $detail
  gate $hold_key [expr {$hold >= $hold_limit}] $detail
}

# Check the routed wiring
# The design rules are checked as the router checks them, after the
# repair rounds that route again. Pairs of fixed shapes count too, as at
# sign-off: pins, power wiring and the blocks' obstructions.
proc gate_routing {} {
  set report $::result_dir/route_check.rpt
  drt::check_drc -output_file $report
  set category [[ord::get_db_block] findMarkerCategory DRC]
  set violations 0
  if {$category ne "NULL"} {
    set violations [$category getMarkerCount]
  }
  set key flow_drc_${::design}_route
  set limit [pending_limit $key 0]
  gate $key [expr {$violations <= $limit}] "$violations router violations, limit $limit, in $report"
  set faults [wiring_faults]
  set key flow_wiring_${::design}_route
  set limit [pending_limit $key 0]
  gate $key [expr {$faults <= $limit}] "$faults opens or dead ends, limit $limit"
}

# Read constraints and wire values
# With free_test set, the scan enable loses its case analysis, so that
# shift paths are timed and get hold repair in the functional run. Test
# mode stays held: freed, it would time the clock gates' test enables
# against the functional clock.
set test_ports {scan_en}
proc read_constraints {{free_test 0}} {
  read_checked_sdc $::sdc_file
  if {$free_test} {
    unset_case_analysis [get_ports $::test_ports]
  }
  source $::rc_file
  set_dont_use $::dont_use
}

# Time with the built tree
# The constraints are read again once the tree stands and wires have
# values, so that port budgets count from the mean clock arrival at the
# registers as the layout has it.
proc time_with_tree {{free_test 0}} {
  set ::clock_tree_built 1
  read_constraints $free_test
  set_propagated_clock [all_clocks]
}

# Extract the routed wires for the timer
# Extraction is the sign-off's: OpenROAD's extractor on the DEF, with the
# kit's LEFs, the platform's via resistances on the cut layers and the
# first model of the extraction rules. The layout tool's own extraction
# read the routed slice's wires 14% heavier (median over 53,000 nets) than
# the sign-off's (run flow-extraction), so it only serves the repairs
# inside its own routed-repair step. Each corner reads the SPEF by name;
# read once, the fast corner's hold comes out a few ps off.
proc cut_resistances {} {
  set channel [open [file join $::platform_dir setRC.tcl]]
  set text [read $channel]
  close $channel
  set cuts {}
  foreach line [split $text "\n"] {
    if {[regexp {^set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilo_ohms]} {
      lappend cuts $name [expr {$kilo_ohms * 1000.0}]
    }
  }
  if {[llength $cuts] == 0} {
    error "cut resistance: no via resistance in the platform's setRC.tcl"
  }
  return $cuts
}

# Give the cut layers the kit's resistance in this session, for the layout
# tool's own extraction inside its repair steps
proc set_cut_resistance {} {
  foreach {name ohms} [cut_resistances] {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} {
      error "cut resistance: no layer $name in the technology"
    }
    $layer setResistance $ohms
  }
  puts "cut resistance: [expr {[llength [cut_resistances]] / 2}] cut layers set from the platform"
}

# Extract the database as it stands into a SPEF, in an OpenROAD session of
# its own that reads the DEF written here
proc extract_signoff_like {spef} {
  set def [file rootname $spef]_extract.def
  set script [file rootname $spef]_extract.tcl
  write_def $def
  set lefs [concat [list $::tech_lef] $::cell_lefs $::macro_lefs]
  if {[info exists ::env(SLICE_LEF)] && $::design eq "nba_top"} {
    lappend lefs $::env(SLICE_LEF)
  }
  set channel [open $script w]
  puts $channel "# Generated by flow/common.tcl: extraction as at sign-off"
  puts $channel "foreach lef [list $lefs] { read_lef \$lef }"
  puts $channel "read_def [list $def]"
  puts $channel "foreach {layer ohms} [list [cut_resistances]] {"
  puts $channel "  \[\[ord::get_db_tech\] findLayer \$layer\] setResistance \$ohms"
  puts $channel "}"
  puts $channel "define_process_corner -ext_model_index 0 X"
  puts $channel "extract_parasitics -ext_model_file [list $::rcx_rules]"
  puts $channel "write_spef [list $spef]"
  close $channel
  set log [file rootname $spef]_extract.log
  if {[catch {exec openroad -no_splash -no_init -threads 1 -exit $script > $log 2>@1} message]} {
    error "extraction: OpenROAD stopped ($message), see $log"
  }
  if {![file exists $spef] || [file size $spef] == 0} {
    error "extraction: no SPEF in $spef, see $log"
  }
  file delete $def
  puts "extraction: wrote $spef by OpenROAD's extractor"
}

# Extract and hand the SPEF to the timer at every corner of the session
proc extract_for_timing {spef} {
  extract_signoff_like $spef
  if {[llength $::session_corners] > 1} {
    foreach corner $::session_corners {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}

# Save a stage
proc save_stage {stage} {
  write_db $::result_dir/$stage.odb
  puts "stage: wrote $::result_dir/$stage.odb"
}

# Print setup and hold slack over all corners
proc report_slack {stage} {
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set hold [sta::worst_slack -min]
  set hold_tns [sta::total_negative_slack -min]
  puts [format "slack: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
    $stage $wns $tns $hold $hold_tns]
  set inner [find_timing_paths -from [all_registers] -to [all_registers] -path_delay max -group_path_count 1]
  if {[llength $inner] > 0} {
    puts [format "slack: %s setup WNS between registers %.1f ps" $stage [get_property [lindex $inner 0] slack]]
  }
}

# Write the worst setup slack of every endpoint
# One line an endpoint, its pin or port and its slack in ps, for
# scripts/stage_margin.py, which compares a stage with sign-off.
proc write_endpoint_slacks {file} {
  set worst [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $worst $end] || $slack < [dict get $worst $end]} {
      dict set worst $end $slack
    }
  }
  set channel [open $file w]
  puts $channel "# endpoint\tsetup slack ps\t$::design"
  dict for {end slack} $worst {
    puts $channel [format "%s\t%.2f" $end $slack]
  }
  close $channel
  puts "endpoints: [dict size $worst] setup slacks in $file"
}

# Report area use
proc report_area {stage} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cells 0.0
  set macros 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![string match "FILL*" [$master getName]] && ![string match "DECAP*" [$master getName]]} {
      set cells [expr {$cells + $area}]
      incr count
    }
  }
  puts [format "area: %s %d cells %.1f um2, macros %.1f um2, core %.1f um2, utilization %.1f%%" \
    $stage $count $cells $macros $core_area [expr {100.0 * ($cells + $macros) / $core_area}]]
}
