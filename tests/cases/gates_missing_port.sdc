# Slice constraints naming a missing port

source constraints/nba_slice_func.sdc
set_false_path -from [get_ports ring_rx_parity]
