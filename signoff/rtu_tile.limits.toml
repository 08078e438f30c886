kind = "block"
kit = "asap7"
cells = 50000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Tile outline fixed at RTL freeze: 129.600 x 88.560 um, 58% utilization
[[goal]]
figure = "die_area_um2"
max = 11478
