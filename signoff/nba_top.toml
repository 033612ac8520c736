# Salak-NBA top sign-off

include = ["signoff/nba_top.limits.toml", "signoff/nba_top_bumps.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/nba_top/synth.v"
def = "build/nba_top/final.def"
gds = "build/nba_top/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/nba_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nba_top_shift.sdc"]

# hardened slice
[[macro]]
name = "nba_slice"
lef = "build/nba_slice/nba_slice.lef"
gds = "build/nba_slice/final.gds"
lib = { slow = "build/nba_slice/nba_slice_slow.lib", typical = "build/nba_slice/nba_slice_typical.lib", fast = "build/nba_slice/nba_slice_fast.lib" }

# memories inside the slice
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

# resets
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "resets are held inactive by the tester during scan shift"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan; the scan and test controls are low in functional use"

# generated views that are committed
[[rebuilt]]
committed = "signoff/nba_top_bumps.toml"
built = "build/nba_top/bumps.toml"
