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
hold = { scan_en = 0, test_mode = 0, "u_slice_*/scan_in" = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan, which rewires each slice's scan input to the end of the top's segment; the scan and test controls are low in functional use, and a slice ignores its scan input then, as its own equivalence run shows"

# register port bits that no register reads
[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "registers are 32-bit words, so the two byte-address bits select nothing"

[[allow]]
what = "unread_input"
names = ["axil_wdata[8]", "axil_wdata[9]", "axil_wdata[10]", "axil_wdata[11]", "axil_wdata[12]", "axil_wdata[13]", "axil_wdata[14]", "axil_wdata[15]", "axil_wdata[16]", "axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]", "axil_wstrb[1]", "axil_wstrb[2]", "axil_wstrb[3]"]
reason = "every writable field lies in byte 0 of its register, so the upper data bytes and their strobes are not stored"

[[allow]]
what = "constant_output"
names = ["axil_rresp"]
reason = "the register block answers every read with OKAY, unmapped addresses included, and SLVERR only on refused writes"

# scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches join scan segments on different branches of the clock tree; they are transparent only while scan_en shifts"

# generated views that are committed
[[rebuilt]]
committed = "signoff/nba_top_bumps.toml"
built = "build/nba_top/bumps.toml"
