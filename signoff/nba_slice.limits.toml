# Salak-NBA slice limits

kind = "block"
kit = "asap7"

# twice the slice's estimate of 38,000 cells
cells = 76000

# 3% per rail in total, 1% here and 2% in the top
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# macro power for static IR drop
[power.macro_mw]
fakeram7_64x256 = 3.0
fakeram_256x64 = 1.5
fakeram7_256x32 = 1.5
fakeram7_128x64 = 1.5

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
name = "*"
uncertainty_ns = [0.008, 0.020]

# outline at RTL freeze: 63% utilization, on the 0.432 um grid
[[goal]]
figure = "die_area_um2"
max = 29860
