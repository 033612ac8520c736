# Salak-NBA slice, functional mode

# core clock
set period 689.6
create_clock -name core_clk -period $period [get_ports core_clk]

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
# Hold test_mode and scan_en low, so that only the functional arms of the scan muxes and clock gates are timed.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# drivers and loads
# Set TIMING_VIEWS=1 in the environment when writing the slice's timing views. The drivers are then left out,
# because the view would count the driver on core_clk into every arc and the top adds its own.
if {!([info exists ::env(TIMING_VIEWS)] && $::env(TIMING_VIEWS))} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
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
set core [at_mean_arrival core_clk]
set share [expr {0.4 * $period}]

# row bursts
set row_inputs [get_ports {row_valid row_last row_data*}]
set row_outputs [get_ports {row_credit row_open}]
set_input_delay {*}$core -min 0 $row_inputs
set_input_delay {*}$core -max 340 $row_inputs
set_output_delay {*}$core -min 0 $row_outputs
# Leave the row outputs 169.6 ps inside the slice, so that they leave straight from a register. The slice's registers see the clock up to 130 ps after the top's mean arrival, and the top keeps 30 ps beyond the slice pin.
set_output_delay {*}$core -max 500 $row_outputs

# loads from the top
set load_inputs [get_ports {ld_valid ld_data* ld_user*}]
set_input_delay {*}$core -min 0 $load_inputs
set_input_delay {*}$core -max $share $load_inputs
set_output_delay {*}$core -min 0 [get_ports ld_ready]
set_output_delay {*}$core -max $share [get_ports ld_ready]

# results to the top
set result_outputs [get_ports {res_valid res_data* res_user}]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set_input_delay {*}$core -max $share [get_ports res_ready]
set_output_delay {*}$core -min 0 $result_outputs
set_output_delay {*}$core -max $share $result_outputs

# ring
set ring_inputs [get_ports {ring_rx_valid ring_rx_data* ring_rx_tag* ring_hold ring_tx_ready}]
set ring_outputs [get_ports {ring_tx_valid ring_tx_data* ring_tx_tag*}]
set_input_delay {*}$core -min 0 $ring_inputs
set_input_delay {*}$core -max $share $ring_inputs
set_output_delay {*}$core -min 0 $ring_outputs
set_output_delay {*}$core -max $share $ring_outputs

# control and status
set control_inputs [get_ports {ctl_* slice_id*}]
set_input_delay {*}$core -min 0 $control_inputs
set_input_delay {*}$core -max $share $control_inputs
set_output_delay {*}$core -min 0 [get_ports sts_*]
set_output_delay {*}$core -max $share [get_ports sts_*]

# reset and test
set test_inputs [get_ports {core_rst_n test_mode scan_en scan_in}]
set_input_delay {*}$core -min 0 $test_inputs
set_input_delay {*}$core -max $share $test_inputs
set_output_delay {*}$core -min 0 [get_ports scan_out]
set_output_delay {*}$core -max $share [get_ports scan_out]

# scan ports in functional use
# Set the scan input false for setup in func mode: scan_en is held low, so no register samples it. The top testbench drives scan_in at random in every functional run and checks every output against the model. Hold stays, so that the chain's first register keeps its hold repair for shift.
set_false_path -setup -from [get_ports scan_in]
# Set the scan output false for setup in func mode: it carries no functional data, only the last register of the chain.
set_false_path -setup -to [get_ports scan_out]
