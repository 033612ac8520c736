# Salak-NBA slice sign-off

include = "signoff/nba_slice.limits.toml"
design = "designs/nba_slice.json"

# build folder, which a run can point at a saved copy
[vars]
build = "build/nba_slice"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/nba_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nba_slice_shift.sdc"]

# port budgets of the slice, from the plan's split of each top budget
[[timing.port]]
name = "row_credit"
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "row_open"
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "row_*"
modes = ["func"]
input_ns = [0.0, 0.340]

[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# memories
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan; the scan and test controls are low in functional use"

# inputs that the slice does not read
[[allow]]
what = "unread_input"
names = ["slice_id"]
reason = "the top ties each slice to its position as the plan gives it; no slice function reads it, because the ring stops, not the slices, remove chunks by source"
