# Salak-NBA slice, scan shift mode

# scan clock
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

# memory derates
# The memories have a typical view only, so their arcs get 10% either way instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# test controls
# Hold test_mode and scan_en high, as the tester does while shifting, so that every clock gate passes the clock.
set_case_analysis 1 [get_ports {test_mode scan_en}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
# Load the outputs as the top does
# The top's nets from these pins carry up to 31 fF on the ring outputs (21 fF
# at the 90th percentile), 17 fF on the results and ld_ready, 10 fF on the
# row outputs and 6 fF on the status. Drivers sized for 4 fF left up to
# 250 ps of slew at the top.
set_load 22 [get_ports {ring_tx_valid ring_tx_data* ring_tx_tag* scan_out}]
set_load 12 [get_ports {res_valid res_data* res_user ld_ready row_credit row_open}]
set_load 6 [get_ports {sts_busy sts_row_error}]

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]
set share [expr {0.4 * $period}]

# row bursts
# The row pins pass straight through the top, whose shift budget there is half the period, so give them 55%.
set row_share [expr {0.55 * $period}]
set row_inputs [get_ports {row_valid row_last row_data*}]
set row_outputs [get_ports {row_credit row_open}]
set_input_delay {*}$scan -min 0 $row_inputs
set_input_delay {*}$scan -max $row_share $row_inputs
set_output_delay {*}$scan -min 0 $row_outputs
set_output_delay {*}$scan -max $row_share $row_outputs

# loads from the top
set load_inputs [get_ports {ld_valid ld_data* ld_user*}]
set_input_delay {*}$scan -min 0 $load_inputs
set_input_delay {*}$scan -max $share $load_inputs
set_output_delay {*}$scan -min 0 [get_ports ld_ready]
set_output_delay {*}$scan -max $share [get_ports ld_ready]

# results to the top
set result_outputs [get_ports {res_valid res_data* res_user}]
set_input_delay {*}$scan -min 0 [get_ports res_ready]
set_input_delay {*}$scan -max $share [get_ports res_ready]
set_output_delay {*}$scan -min 0 $result_outputs
set_output_delay {*}$scan -max $share $result_outputs

# ring
set ring_inputs [get_ports {ring_rx_valid ring_rx_data* ring_rx_tag* ring_hold ring_tx_ready}]
set ring_outputs [get_ports {ring_tx_valid ring_tx_data* ring_tx_tag*}]
set_input_delay {*}$scan -min 0 $ring_inputs
set_input_delay {*}$scan -max $share $ring_inputs
set_output_delay {*}$scan -min 0 $ring_outputs
set_output_delay {*}$scan -max $share $ring_outputs

# control and status
set control_inputs [get_ports {ctl_* slice_id*}]
set_input_delay {*}$scan -min 0 $control_inputs
set_input_delay {*}$scan -max $share $control_inputs
set_output_delay {*}$scan -min 0 [get_ports sts_*]
set_output_delay {*}$scan -max $share [get_ports sts_*]

# reset and scan chain
set test_inputs [get_ports {core_rst_n test_mode scan_en scan_in}]
set_input_delay {*}$scan -min 0 $test_inputs
set_input_delay {*}$scan -max $share $test_inputs
set_output_delay {*}$scan -min 0 [get_ports scan_out]
set_output_delay {*}$scan -max $share [get_ports scan_out]
