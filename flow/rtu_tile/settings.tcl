# rtu_tile layout settings

# Routing
set routing_layers M2-M5
set clock_routing_layers M4-M5

# Floorplan
set core_utilization 0.58
set aspect_ratio 1.5
set core_margin 1.08

# Pins
# Interfaces run west to east along the spine edge in this order.
set pin_layer M5
set pin_edge bottom
set pin_groups {
  stack     {stk_*}
  ray_state {rs_*}
  crossbar  {xbar_*}
  requests  {req_* grant_*}
  leaf      {out_*}
  release   {release_* free_*}
  start     {start_* tmax_*}
  clock     {clk}
  reset     {rst_n}
  scan      {scan_*}
}
set pin_group_gap 8

# Power grid
set rail_width 0.018
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.976
set strap_offset 1.5

# Scan
set scan_exclude {}

# Placement
set place_density 0.66
set place_repair_timing 1
