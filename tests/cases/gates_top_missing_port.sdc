# Top constraints naming a missing port

source constraints/nba_top_func.sdc
set_false_path -from [get_ports ring_rx_parity]
