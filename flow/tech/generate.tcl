#!/usr/bin/env tclsh
# Technology set-up from the installed ASAP7 kit

if {[llength $argv] != 1} {
  puts stderr "usage: generate.tcl OUTPUT_DIR"
  exit 2
}
set output [lindex $argv 0]
set platform [file join $::env(FLOW_HOME) platforms asap7]
set lib_dir [file join $platform lib NLDM]
set lef_dir [file join $platform lef]
file mkdir $output
puts "tech: kit $platform"

proc require {path} {
  if {![file exists $path]} {
    puts stderr "tech: missing kit file $path"
    exit 1
  }
  return $path
}

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# Flavours and corners
# LVT is the main flavour and comes first. It gives the clock buffers,
# ties and hold cells; synthesis and repair pick among all three.
set flavours {LVT RVT SLVT}
set tag(LVT) L
set tag(RVT) R
set tag(SLVT) SL
set corners {ss ff tt}
set corner_code(ss) SS
set corner_code(ff) FF
set corner_code(tt) TT

# Collect cell libraries per corner
set families {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
  OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz}
foreach corner $corners {
  set cell_libs($corner) {}
  foreach flavour $flavours {
    foreach family $families {
      set name asap7sc7p5t_[format $family $flavour $corner_code($corner)]
      lappend cell_libs($corner) [require [file join $lib_dir $name]]
    }
  }
}

# Collect SRAM views
# The fakeram views are typical only, so every corner reads the same file
# and the constraints derate them.
set macros {fakeram7_64x256 fakeram_256x64 fakeram7_256x32 fakeram7_128x64}
set macro_libs {}
set macro_lefs {}
foreach macro $macros {
  lappend macro_libs [require [file join $lib_dir $macro.lib]]
  lappend macro_lefs [require [file join $lef_dir $macro.lef]]
}

# Collect LEF
set tech_lef [require [file join $lef_dir asap7_tech_1x_201209.lef]]
set cell_lefs {}
foreach flavour $flavours {
  lappend cell_lefs [require [file join $lef_dir asap7sc7p5t_28_$tag($flavour)_1x_220121a.lef]]
}
set cell_gds {}
foreach flavour $flavours {
  lappend cell_gds [require [file join $platform gds asap7sc7p5t_28_$tag($flavour)_220121a.gds]]
}

set site asap7sc7p5t

# Bar cells
# The kit's own bars (sub-unit drives, scan flops and clock gates) stay.
# Synthesis must never pick DFFHQx4, DFFLQx4 or the set/reset flop, which
# have no scan twin, nor latches, which serve only as lockups.
set main $tag(LVT)
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL*}
set scan_pairs [list \
  DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 \
  DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3]

# Name clock, tie and buffer cells
set clock_buffers [list BUFx4_ASAP7_75t_$main BUFx8_ASAP7_75t_$main BUFx12_ASAP7_75t_$main]
set clock_root_buffer BUFx16f_ASAP7_75t_$main
set clock_gate ICGx1_ASAP7_75t_$main
set tie_high [list TIEHIx1_ASAP7_75t_$main H]
set tie_low [list TIELOx1_ASAP7_75t_$main L]
set buffer_cell BUFx2_ASAP7_75t_$main
set lockup_latch DLLx1_ASAP7_75t_$main

# Name tap cells
# Taps every 25 um, offset by half that in alternate rows, leave no cell
# farther than 25 um from a tap, inside sign-off's 30 um.
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Name fill cells
# Rows take fill of every flavour, because each flavour's implant must be
# continued by a filler of its own.
set fill_cells {}
foreach flavour $flavours {
  foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${base}_ASAP7_75t_$tag($flavour)
  }
}

# Name hold cells
# The delay cells fall under the kit's bar on sub-unit drives, and the
# flow frees them for hold repair alone.
set hold_cells [list HB1xp67_ASAP7_75t_$main HB2xp67_ASAP7_75t_$main \
  HB3xp67_ASAP7_75t_$main HB4xp67_ASAP7_75t_$main BUFx2_ASAP7_75t_$main]
set site asap7sc7p5t

# Read layers from the technology LEF
set layers {}
set current ""
foreach line [split [read_text $tech_lef] "\n"] {
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    set current $name
    continue
  }
  if {[regexp {^END\s+(\S+)} $line -> name] && $name eq $current} {
    set current ""
    continue
  }
  if {$current eq ""} { continue }
  if {[regexp {^\s*TYPE\s+ROUTING} $line]} {
    lappend layers $current
  } elseif {[regexp {^\s*DIRECTION\s+(\S+)} $line -> direction]} {
    set layer_direction($current) [string tolower $direction]
  } elseif {[regexp {^\s*PITCH\s+([0-9.]+)} $line -> pitch]} {
    set layer_pitch($current) $pitch
  } elseif {[regexp {^\s*WIDTH\s+([0-9.]+)} $line -> width]} {
    set layer_width($current) $width
  }
}

# Restrict routing to M1-M6
# The slice's signal and supply wiring ends on M6. M1 holds only cell
# pins, and clock nets start on M4 to keep them off the crowded low layers.
set used_layers {M1 M2 M3 M4 M5 M6}
foreach layer $used_layers {
  if {[lsearch $layers $layer] < 0} {
    puts stderr "tech: layer $layer not in $tech_lef"
    exit 1
  }
}
set signal_layers {M2 M6}
set clock_layers {M4 M6}
set pin_layer(horizontal) M4
set pin_layer(vertical) M5

# Copy track lines for the used layers
# M2's seven tracks per row come from the kit's own track script, which
# the LEF pitch alone does not describe.
set track_lines {}
foreach line [split [read_text [require [file join $platform openRoad make_tracks.tcl]]] "\n"] {
  if {[regexp {^make_tracks\s+(\S+)\s+(.*)$} $line -> layer options]} {
    if {[lsearch $used_layers $layer] >= 0} {
      lappend track_lines "make_tracks $layer $options"
      if {[regexp -- {-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)} $options -> offset pitch]} {
        set track_x($layer) [list $offset $pitch]
      }
      if {![info exists track_y($layer)] &&
          [regexp -- {-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)} $options -> offset pitch]} {
        set track_y($layer) [list $offset $pitch]
      }
    }
  }
}

# Take wire values from the kit's correlation
# Layer values are kept for M1-M6 and vias V1-V5. Clock nets are estimated
# as M5 wire, on which the tree is routed, not with the kit's mean of
# 51 ohm/um.
set rc_lines {}
foreach line [split [read_text [require [file join $platform setRC.tcl]]] "\n"] {
  if {[regexp {^set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer resistance capacitance]} {
    if {[lsearch $used_layers $layer] >= 0} {
      set layer_rc($layer) [list $resistance $capacitance]
      lappend rc_lines $line
    }
  } elseif {[regexp {^set_layer_rc\s+-via\s+V([0-9])\s+-resistance\s+(\S+)} $line -> level resistance]} {
    if {$level <= 5} {
      lappend rc_lines $line
    }
  } elseif {[regexp {^set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> resistance capacitance]} {
    set signal_rc [list $resistance $capacitance]
  }
}
foreach layer {M2 M3 M4 M5 M6} {
  if {![info exists layer_rc($layer)]} {
    puts stderr "tech: no wire values for $layer"
    exit 1
  }
}
if {![info exists signal_rc]} {
  puts stderr "tech: no signal wire values in setRC.tcl"
  exit 1
}
lappend rc_lines "set_wire_rc -signal -resistance [lindex $signal_rc 0] -capacitance [lindex $signal_rc 1]"
lappend rc_lines "set_wire_rc -clock -resistance [lindex $layer_rc(M5) 0] -capacitance [lindex $layer_rc(M5) 1]"

# Write the Tcl set-up
proc tcl_line {channel name value} {
  puts $channel [list set $name $value]
}
set channel [open [file join $output tech.tcl] w]
puts $channel "# ASAP7 set-up, generated from $platform"
tcl_line $channel tech_dir $output
tcl_line $channel platform_dir $platform
tcl_line $channel tech_lef $tech_lef
tcl_line $channel cell_lefs $cell_lefs
tcl_line $channel macro_lefs $macro_lefs
tcl_line $channel cell_gds $cell_gds
tcl_line $channel macro_libs $macro_libs
foreach corner $corners {
  puts $channel [list set cell_libs($corner) $cell_libs($corner)]
}
tcl_line $channel corners $corners
tcl_line $channel site $site
tcl_line $channel dont_use $dont_use
tcl_line $channel scan_pairs $scan_pairs
tcl_line $channel clock_buffers $clock_buffers
tcl_line $channel clock_root_buffer $clock_root_buffer
tcl_line $channel clock_gate $clock_gate
tcl_line $channel tie_high $tie_high
tcl_line $channel tie_low $tie_low
tcl_line $channel tap_cell $tap_cell
tcl_line $channel tap_distance $tap_distance
tcl_line $channel fill_cells $fill_cells
tcl_line $channel hold_cells $hold_cells
tcl_line $channel lockup_latch $lockup_latch
tcl_line $channel buffer_cell $buffer_cell
tcl_line $channel signal_layers $signal_layers
tcl_line $channel clock_layers $clock_layers
puts $channel [list set pin_layer(horizontal) $pin_layer(horizontal)]
puts $channel [list set pin_layer(vertical) $pin_layer(vertical)]
tcl_line $channel routing_layers $used_layers
foreach layer $used_layers {
  set entry [list direction $layer_direction($layer) pitch $layer_pitch($layer) width $layer_width($layer)]
  if {[info exists track_x($layer)]} {
    lappend entry x_offset [lindex $track_x($layer) 0] x_pitch [lindex $track_x($layer) 1]
  }
  if {[info exists track_y($layer)]} {
    lappend entry y_offset [lindex $track_y($layer) 0] y_pitch [lindex $track_y($layer) 1]
  }
  puts $channel [list set layer_map($layer) $entry]
}
tcl_line $channel tracks_file [file join $output tracks.tcl]
tcl_line $channel rc_file [file join $output rc.tcl]
tcl_line $channel rcx_rules [require [file join $platform rcx_patterns.rules]]
tcl_line $channel klayout_tech [require [file join $platform KLayout asap7.lyt]]
close $channel

# Write tracks and wire values
set channel [open [file join $output tracks.tcl] w]
puts $channel "# Routing tracks M1-M6"
puts $channel [join $track_lines "\n"]
close $channel
set channel [open [file join $output rc.tcl] w]
puts $channel "# Wire values M1-M6"
puts $channel [join $rc_lines "\n"]
close $channel

# Write the make include
proc make_line {channel name value} {
  puts $channel "$name := [join $value { }]"
}
set channel [open [file join $output tech.mk] w]
puts $channel "# ASAP7 set-up, generated from $platform"
make_line $channel TECH_LEF $tech_lef
make_line $channel CELL_LEFS $cell_lefs
make_line $channel MACRO_LEFS $macro_lefs
make_line $channel MACRO_LIBS $macro_libs
make_line $channel CELL_GDS $cell_gds
foreach corner $corners {
  make_line $channel LIBS_[string toupper $corner] $cell_libs($corner)
}
make_line $channel DONT_USE $dont_use
make_line $channel CLOCK_BUFFERS $clock_buffers
make_line $channel TAP_CELL $tap_cell
make_line $channel FILL_CELLS $fill_cells
make_line $channel HOLD_CELLS $hold_cells
close $channel

# Write plain lists
foreach corner $corners {
  set channel [open [file join $output libs_$corner.txt] w]
  puts $channel [join [concat $cell_libs($corner) $macro_libs] "\n"]
  close $channel
}
foreach {name value} [list dont_use $dont_use clock_buffers $clock_buffers \
    fill_cells $fill_cells hold_cells $hold_cells] {
  set channel [open [file join $output $name.txt] w]
  puts $channel [join $value "\n"]
  close $channel
}

puts "tech: wrote [llength [glob -directory $output *]] files to $output"
