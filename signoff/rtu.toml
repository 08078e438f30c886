include = ["signoff/rtu.limits.toml", "signoff/rtu.sources.toml"]
design = "designs/rtu.json"
related_clocks = [["clk", "axi_clk"]]

# The routed tile's views; the early check before routing reads the
# placement-stage abstract (-D tile_views=abstract).
[vars]
tile_views = "views"

[files]
synth = "build/rtu/1_synth.v"
odb = "build/rtu/final.odb"
gds = "build/rtu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtu.shift.sdc"]

# SRAMs
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# Hardened tile
[[macro]]
name = "rtu_tile"
lef = "build/rtu_tile/$tile_views/rtu_tile.lef"
gds = "build/rtu_tile/final.gds"
lib = { slow = "build/rtu_tile/$tile_views/rtu_tile_slow.lib", typical = "build/rtu_tile/$tile_views/rtu_tile_typical.lib", fast = "build/rtu_tile/$tile_views/rtu_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones and the top's flops join the chains after global placement"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from axi_clk to clk flops; each is open while its launching clock is low and feeds only a scan input"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset port, synchronised in two stages on clk"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
modes = ["func"]
reason = "register reset port, synchronised in two stages on axi_clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "in test mode the reset ports bypass their synchronisers and are timed as inputs"
