# Top power grid

source flow/top/setup.tcl
source flow/common.tcl
read_db $build/floorplan.odb
set block [ord::get_db_block]

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Size the bump grid
# Each rail has a bump every 50 um in both directions, and the VSS bumps sit
# 25 um off the VDD bumps in x and y. Three M8 and three M9 straps of each
# rail pass under every 16 um pad, 5.4 um apart.
set bump_pitch 50.0
set bump_offset 25.0
set strap_width 1.6
set strap_gap 5.4

# Define the strip grid
# Rails on M1 and M2, then M5, M6 and M7 straps up to the bump mesh on M8
# and M9. Over a slice only M7 to M9 remain, since its abstract blocks M1 to M6.
# The M5 straps stand 5.4 um apart. At 10.8 um, the 0.018 um rails between
# them and their via stacks up to M5 took the band of top cells under the
# slices to a drop of 2.49% on VDD and 2.11% on VSS.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 5.4
foreach layer {M8 M9} {
  foreach {net centre} [list VDD $bump_offset VSS [expr {$bump_offset + $bump_pitch / 2}]] {
    foreach shift [list -$strap_gap 0 $strap_gap] {
      add_pdn_stripe -grid top -layer $layer -width $strap_width -pitch $bump_pitch \
        -offset [expr {$centre + $shift - $strap_width / 2}] -nets $net
    }
  }
}
# Each rail also runs two M8 straps between the other rail's three, so
# that both rails have M8 every 2.7 um and no row of cells lies 25 um
# from its rail's M8. With M8 of one rail only under the rows below the
# slices, VDD dropped 2.28% there while VSS, whose M8 ran above them,
# passed (run top-route-3).
foreach {net centre} [list VDD [expr {$bump_offset + $bump_pitch / 2}] VSS $bump_offset] {
  foreach shift [list [expr {-$strap_gap / 2}] [expr {$strap_gap / 2}]] {
    add_pdn_stripe -grid top -layer M8 -width $strap_width -pitch $bump_pitch \
      -offset [expr {$centre + $shift - $strap_width / 2}] -nets $net
  }
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Space the V6 and V8 cuts by hand, because the generator's own arrays break
# the cut spacing rules there.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the slices
# Their M6 supply pins take vias from the M7 straps above them.
define_pdn_grid -name slices -macro -cells nba_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen

# Remove duplicate cut arrays
# Where an M7 strap ends its overlap with a slice's M6 pin part way, the
# generator draws a narrower array and single columns on top of its edge
# columns, and the router's check marks the doubled cuts as spacing
# faults. A V6 array that lies wholly inside a wider one of its net adds
# nothing and is removed.
set removed 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  array unset cut_rows
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] eq "M6"} {
        lappend cut_rows([$box yMin]) $box
      }
    }
  }
  foreach key [array names cut_rows] {
    set arrays $cut_rows($key)
    if {[llength $arrays] < 2} {
      continue
    }
    set doubled {}
    foreach inner $arrays {
      foreach outer $arrays {
        if {$inner eq $outer || $outer in $doubled} {
          continue
        }
        if {[$inner xMin] >= [$outer xMin] && [$inner xMax] <= [$outer xMax] &&
            [$inner yMax] <= [$outer yMax] && [$inner dx] < [$outer dx]} {
          lappend doubled $inner
          break
        }
      }
    }
    foreach box $doubled {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
unset -nocomplain cut_rows
puts "grid: removed $removed cut arrays inside wider ones"

check_power_grid -net VDD
check_power_grid -net VSS

# Write bump list
source flow/top/bumps.tcl

# Save
write_db $build/grid.odb
