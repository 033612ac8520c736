# Top timing repair on the routed layout

set corners_used {ss ff}
source flow/top/setup.tcl
source flow/common.tcl
read_db $build/route.odb
set ::clock_tree_built 1
read_checked_sdc $sdc_file
check_constraints

source $platform_dir/setRC.tcl
source $rc_file
set_dont_use $dont_use

# Repair on extracted wires
# The hook extracts, changes cells, routes the changed nets again and keeps
# a round only where it gains and every check that was met stays met.
# Setup aims at the routed-repair margin. Hold keeps 4 ps: with 2 ps, the
# row inputs of slice 4 came to -0.2 ps at sign-off, whose session loads one
# corner, and with 5 ps, on an earlier layout, every round was taken back. Slew and load keep a margin of a quarter and a fifth, which
# keeps most nets under their limits at sign-off. The test enables, which
# case analysis holds constant, are repaired in the route stage.
# The router stops after the route stage's eight rounds.
set eco_setup_margin [stage_margin routed_repair]
set eco_hold_margin 4
set eco_extract_args [list -ext_model_file $rcx_rules]
set eco_design_args {-slew_margin 25 -cap_margin 20}
set eco_route_args {-bottom_routing_layer M1 -top_routing_layer M7 -droute_end_iter 8}

# Read the constraints again on extracted wires
# Port budgets count from the mean clock arrival, which the timer takes
# from the wires that are loaded when the constraints are read. Read on the
# route's estimates, it came about 20 ps early, and row inputs that met by
# 1.5 ps here missed by 18.8 ps at sign-off.
extract_for_timing $build/eco_start.spef
read_checked_sdc $sdc_file
set_propagated_clock [all_clocks]

# Tighten the core inputs by 5 ps for the repair
# The sign-off takes the mean clock arrival with one corner loaded, and read
# the row inputs 1.5 ps later than this two-corner session: two of them
# missed by 0.1 ps there while the flow met them by 1.4 ps. The final stage
# times the constraints as written.
set core_mean [at_mean_arrival core_clk]
set_input_delay {*}$core_mean -max 315 [get_ports {row_valid* row_last* row_data*}]
set_input_delay {*}$core_mean -max 280 [get_ports {ingress_valid ingress_data* ingress_user egress_ready}]

# Pad the AXI inputs' hold by 15 ps
# Scan shift clocks the register block through its gate's test enable,
# and the AXI inputs' hold at FF, which func mode does not see, missed by
# up to 11.7 ps there at sign-off. Their func setup has hundreds of ps in
# hand against cfg_clk.
set cfg_mean [at_mean_arrival cfg_clk]
set_input_delay {*}$cfg_mean -min -15 [get_ports {axil_awvalid axil_awaddr* axil_wvalid axil_wdata* axil_wstrb*
    axil_bready axil_arvalid axil_araddr* axil_rready}]
set_cut_resistance
source $::env(ECO_HOOK)

# Save
write_db $build/eco.odb
