# Salak-NBA top, scan shift mode

# scan clock
# No cfg_clk is defined here. With test_mode high the cfg clock gate passes every pulse, so the cfg registers
# are clocked by scan_clk itself.
set period 10000
create_clock -name scan_clk -period $period [get_ports core_clk]

# uncertainty
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test controls
# Hold test_mode and scan_en high, as the tester does while shifting, so that every clock gate passes the clock.
set_case_analysis 1 [get_ports {test_mode scan_en}]

# drivers and loads
# Set TIMING_VIEWS=1 in the environment when writing the top's timing views. The drivers are then left out,
# because the view would count the driver on core_clk into every arc and the chip adds its own.
if {!([info exists ::env(TIMING_VIEWS)] && $::env(TIMING_VIEWS))} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]
set half [expr {0.5 * $period}]

# row bursts
set row_inputs [get_ports {row_valid* row_last* row_data*}]
set row_outputs [get_ports {row_credit* row_open*}]
set_input_delay {*}$scan -min 0 $row_inputs
set_input_delay {*}$scan -max $half $row_inputs
set_output_delay {*}$scan -min 0 $row_outputs
set_output_delay {*}$scan -max $half $row_outputs

# ingress
set ingress_inputs [get_ports {ingress_valid ingress_data* ingress_user}]
set ingress_outputs [get_ports ingress_ready]
set_input_delay {*}$scan -min 0 $ingress_inputs
set_input_delay {*}$scan -max $half $ingress_inputs
set_output_delay {*}$scan -min 0 $ingress_outputs
set_output_delay {*}$scan -max $half $ingress_outputs

# egress
set egress_inputs [get_ports egress_ready]
set egress_outputs [get_ports {egress_valid egress_data* egress_user*}]
set_input_delay {*}$scan -min 0 $egress_inputs
set_input_delay {*}$scan -max $half $egress_inputs
set_output_delay {*}$scan -min 0 $egress_outputs
set_output_delay {*}$scan -max $half $egress_outputs

# AXI4-Lite
set axil_inputs [get_ports {axil_awvalid axil_awaddr* axil_wvalid axil_wdata* axil_wstrb* axil_bready
    axil_arvalid axil_araddr* axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp* axil_arready axil_rvalid
    axil_rdata* axil_rresp* axil_irq}]
set_input_delay {*}$scan -min 0 $axil_inputs
set_input_delay {*}$scan -max $half $axil_inputs
set_output_delay {*}$scan -min 0 $axil_outputs
set_output_delay {*}$scan -max $half $axil_outputs

# cfg phase
set_output_delay {*}$scan -min 0 [get_ports cfg_phase]
set_output_delay {*}$scan -max $half [get_ports cfg_phase]

# scan chains
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$scan -min 0 $test_inputs
set_input_delay {*}$scan -max $half $test_inputs
set_output_delay {*}$scan -min 0 [get_ports scan_out*]
set_output_delay {*}$scan -max $half [get_ports scan_out*]

# reset synchronizers
set core_reset_stage [get_pins {u_clock_reset.u_core_sync.first_stage*/D}]
set cfg_reset_stage [get_pins {u_clock_reset.u_cfg_sync.first_stage*/D}]
# Give the reset pins a zero arrival on scan_clk, as in functional mode, so that the synchronizers' first stages count as constrained; the maximum delays below bound them.
set_input_delay -clock scan_clk 0 [get_ports {core_rst_n cfg_rst_n}]
# Bound core_rst_n to its first synchronizer stage as in functional mode, since the pin stays asynchronous.
set_max_delay 689.6 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_stage
# Drop the hold check on the same path, because the pin has no clock to hold against.
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_stage
# Bound cfg_rst_n to its first synchronizer stage as in functional mode, since the pin stays asynchronous.
set_max_delay 689.6 -ignore_clock_latency -from [get_ports cfg_rst_n] -to $cfg_reset_stage
# Drop the hold check on the same path, because the pin has no clock to hold against.
set_false_path -hold -from [get_ports cfg_rst_n] -to $cfg_reset_stage
