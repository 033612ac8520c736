# Salak-NBA top limits

kind = "block"
kit = "asap7"

# twice the top's estimate of 18,000 cells
cells = 36000

# 3% per rail in total, 2% here and 1% inside a slice
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# reset pins to their synchronizers
[timing]
max_delay_ns = 0.6896

# clocks
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.6896
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.3792
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.020]

# row bursts
[[timing.port]]
name = "row_*"
modes = ["func"]
input_ns = [0.0, 0.310]

# ingress
[[timing.port]]
name = "ingress_*"
modes = ["func"]
input_ns = [0.0, 0.275]
output_ns = [0.0, 0.275]

# egress
[[timing.port]]
name = "egress_*"
modes = ["func"]
input_ns = [0.0, 0.275]
output_ns = [0.0, 0.275]

# AXI4-Lite
[[timing.port]]
name = "axil_*"
modes = ["func"]
input_ns = [0.0, 0.620]
output_ns = [0.0, 0.620]

# every other port, and every port in shift mode
[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# dot products retired per engine per cycle in the sustained workload
[[goal]]
figure = "bench_dot_rate"
min = 0.95

# outline at RTL freeze: eight slices at 63% utilization, 12 um channels, the strip and the notch
[[goal]]
figure = "die_area_um2"
max = 378300
