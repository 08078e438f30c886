include = "signoff/rtu_tile.limits.toml"
design = "designs/rtu_tile.json"

[files]
synth = "build/rtu_tile/1_synth.v"
odb = "build/rtu_tile/final.odb"
gds = "build/rtu_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtu_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtu_tile.shift.sdc"]

# Port budgets of the tile: every port is registered on both sides, and
# the top's wiring takes the rest of the period.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones and their chains are stitched after global placement"

# Fields that the formats leave zero or unused
[[allow]]
what = "constant_output"
names = ["req_ray[4]"]
reason = "ray fields are five bits wide on every interface, and a tile holds 16 rays, so bit 4 of the ray that it requests for is always 0"

[[allow]]
what = "constant_output"
names = ["stk_wdata[60]", "stk_wdata[61]", "stk_wdata[62]", "stk_wdata[63]"]
reason = "bits 63:60 of a stack entry are zero (Specification, stack entry)"

[[allow]]
what = "unread_input"
names = ["stk_rdata[60]", "stk_rdata[61]", "stk_rdata[62]", "stk_rdata[63]"]
reason = "bits 63:60 of a stack entry are zero and carry no field (Specification, stack entry)"

[[allow]]
what = "unread_input"
names = ["xbar_data[120]", "xbar_data[121]", "xbar_data[122]", "xbar_data[123]", "xbar_data[124]", "xbar_data[125]", "xbar_data[126]", "xbar_data[127]"]
reason = "bits 127:120 of every node beat are zero (Specification, node format)"

# SRAMs of the top, for the top's bench in which the tile is tested
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# Tile bench on cases that the reference model writes
[[extra_bench]]
top = "tile_bench"
files = ["tests/unit/tile_bench.sv"]
inc = ["tests/unit"]
plusargs = [
  "+case=tile_scales +seed=1 +early=1 +reset=900",
  "+case=tile_near +seed=2 +latency=3 +miss=10 +mismatch=5 +ready=60 +grant=80 +update=7",
  "+case=tile_grid +seed=3 +latency=8 +miss=25 +mismatch=10 +ready=20 +update=6",
  "+case=tile_deep +seed=4 +latency=4 +miss=10 +mismatch=10 +ready=50 +update=5",
  "+case=tile_scales +seed=5 +latency=6 +miss=15 +mismatch=15 +ready=35 +grant=60 +update=3",
  "+case=tile_deep +seed=6 +latency=9 +ready=100 +update=4",
  "+case=tile_edges +seed=7 +spread=1",
  "+case=tile_edges +seed=8 +latency=6 +miss=15 +mismatch=10 +ready=40 +grant=70 +update=3",
  "+case=tile_face +seed=10 +spread=1 +latency=5 +miss=10 +ready=70 +update=3",
  "+case=tile_grid +seed=9 +spread=1 +miss=5 +mismatch=5 +ready=80",
  "+case=tile_owner +seed=12 +spread=1",
  "+case=tile_sticky +then=tile_carry +seed=14 +ready=50 +early=1",
]
