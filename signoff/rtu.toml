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

# Outputs that the interface holds at a constant: leaf_data bits 63:45 are
# zero, a node fetch's byte address has bits 5:0 zero, and every register
# access gets the OKAY response (interface specification, leaf requests,
# node fetch and registers).
[[allow]]
what = "constant_output"
names = [
  "leaf_data[45]", "leaf_data[46]", "leaf_data[47]", "leaf_data[48]",
  "leaf_data[49]", "leaf_data[50]", "leaf_data[51]", "leaf_data[52]",
  "leaf_data[53]", "leaf_data[54]", "leaf_data[55]", "leaf_data[56]",
  "leaf_data[57]", "leaf_data[58]", "leaf_data[59]", "leaf_data[60]",
  "leaf_data[61]", "leaf_data[62]", "leaf_data[63]", "node_req_addr[0]",
  "node_req_addr[1]", "node_req_addr[2]", "node_req_addr[3]", "node_req_addr[4]",
  "node_req_addr[5]", "s_axi_bresp[0]", "s_axi_bresp[1]", "s_axi_rresp[0]",
  "s_axi_rresp[1]",
]
reason = "the interface specification fixes these bits: leaf_data 63:45 zero, node addresses 64-byte aligned, every AXI response OKAY"

# Inputs that the interface leaves unused: the eight low fraction bits of
# the ray's origin and inverse direction, which the conversion to FP24
# rounds toward zero; register address bits 1:0; and write data bits 5:1,
# which no register stores (CTRL keeps bit 0, ROOT reads bits 5:0 as 0).
[[allow]]
what = "unread_input"
names = [
  "ray_in_data[32]", "ray_in_data[33]", "ray_in_data[34]", "ray_in_data[35]",
  "ray_in_data[36]", "ray_in_data[37]", "ray_in_data[38]", "ray_in_data[39]",
  "ray_in_data[64]", "ray_in_data[65]", "ray_in_data[66]", "ray_in_data[67]",
  "ray_in_data[68]", "ray_in_data[69]", "ray_in_data[70]", "ray_in_data[71]",
  "ray_in_data[96]", "ray_in_data[97]", "ray_in_data[98]", "ray_in_data[99]",
  "ray_in_data[100]", "ray_in_data[101]", "ray_in_data[102]", "ray_in_data[103]",
  "ray_in_data[128]", "ray_in_data[129]", "ray_in_data[130]", "ray_in_data[131]",
  "ray_in_data[132]", "ray_in_data[133]", "ray_in_data[134]", "ray_in_data[135]",
  "ray_in_data[160]", "ray_in_data[161]", "ray_in_data[162]", "ray_in_data[163]",
  "ray_in_data[164]", "ray_in_data[165]", "ray_in_data[166]", "ray_in_data[167]",
  "ray_in_data[192]", "ray_in_data[193]", "ray_in_data[194]", "ray_in_data[195]",
  "ray_in_data[196]", "ray_in_data[197]", "ray_in_data[198]", "ray_in_data[199]",
  "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]",
  "s_axi_wdata[1]", "s_axi_wdata[2]", "s_axi_wdata[3]", "s_axi_wdata[4]",
  "s_axi_wdata[5]",
]
reason = "FP32 to FP24 toward zero drops the origin's and inverse direction's low 8 fraction bits; AXI address bits 1:0 are ignored; no register stores write data bits 5:1"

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

# Tile outputs that the tile ties low: req_ray bit 4 (a tile holds 16
# rays) and stk_wdata bits 63:60 (the stack word leaves them zero). The
# tile's Liberty view gives each its constant as a function and no clock
# arc, so they read as asynchronous sources.
[[crossing]]
scheme = "static"
from = [
  "g_tile[*].u_tile.req_ray[4]",
  "g_tile[*].u_tile.stk_wdata[60]", "g_tile[*].u_tile.stk_wdata[61]",
  "g_tile[*].u_tile.stk_wdata[62]", "g_tile[*].u_tile.stk_wdata[63]",
]
reason = "outputs that the tile ties low: ray index bit 4 with 16 rays a tile, and stack word bits 63:60"
