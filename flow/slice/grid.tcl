# Slice power grid

source flow/common.tcl
open_stage floorplan

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# Rails follow the rows on M1 and M2. M5 and M6 straps cross the whole
# slice, over the SRAMs too, and the M6 straps become the supply pins
# that the top joins from above.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Stitch the rails on M3
# The M5 signal pins on the south and north edges leave no room for the
# M2-M5 vias of the straps under them, so the rails along both edges are
# fed only by the straps beyond the pin rows. The south VSS rail dropped
# 13 mV at the clock root, and once the pins reached 0.288 um into the
# slice the north edge's VDD dropped 1.27%. M3 stitches beside the straps
# tie each rail to the next one of its net, so the edge rails are fed from
# the rows inside.
add_pdn_stripe -grid core -layer M3 -width 0.018 -pitch 5.4 -offset 0.153 -nets VSS
add_pdn_stripe -grid core -layer M3 -width 0.018 -pitch 5.4 -offset 0.657 -nets VDD
add_pdn_connect -grid core -layers {M2 M3}

# Join the SRAM supplies
# The SRAMs' supply pins are M4 bars across each macro, which the M5
# straps cross. The cuts are spread to 80 nm so that the via arrays keep
# the deck's cut spacing.
define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5} -cut_pitch {0.08 0.08}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage grid
