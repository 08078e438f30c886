# rtu layout settings

# Routing
set routing_layers M2-M7
# The tile clock tree runs about 500 um from the north-middle port to the
# farthest tile pins, so clocks keep to M5 and up, where the wires have
# about a third of the resistance of M2 to M4.
set clock_routing_layers M5-M7

# Outline
# Strips beside the tile rows and around the spine, in um
set west_strip 35.0
set east_strip 20.0
set edge_strip 5.4
set channel 12.0
# The spine is 30 um taller than the 84 um macro row needs with 8 um bands.
# East-west wires may cross a macro only on M6, and with 8 um bands the
# crossbar's wires overflowed over the centre macros (65,444 gcell edges in
# a trial global route); bands of 23 um carry them on M2 and M4 instead.
set spine_height 130.0

# Spine segment
# Macros of one tile pair, west to east, each with a channel of standard
# cells on its pin side (the west edge, since every macro stands in R0).
set segment_order {stack ray_state node_even node_odd}
set macro_halo 1.0
set stack_gap 2.16

# Pins
# Each group: edge, layer, span along the edge (fractions of the edge, or
# the north edge's tile1, middle and tile2), and the port patterns in order.
set pin_groups {
  scan  {left  M6 {0.04 0.10} {scan_*}}
  axi   {left  M6 {0.12 0.46} {axi_clk axi_rst_n s_axi_*}}
  ray   {left  M6 {0.52 0.96} {ray_in_*}}
  fetch {top   M7 tile1 {node_req_*}}
  clock {top   M7 middle {clk rst_n}}
  data  {top   M7 tile2 {node_rsp_*}}
  tmax  {right M6 {0.06 0.24} {tmax_*}}
  done  {right M6 {0.28 0.46} {done_*}}
  leaf  {right M6 {0.52 0.94} {leaf_*}}
}

# Power grid
set rail_width 0.018
set strap5_width 0.12
set strap5_spacing 0.072
set strap5_pitch 2.976
set strap6_width 0.288
set strap6_spacing 0.096
set strap6_pitch 5.4
set strap7_width 0.544
set strap7_spacing 0.096
# M7 straps every 5.4 um: at 10.8 um the routed top dropped 2.19% at the
# south row's tiles against its 2%, and M7 carried only 3.5% of the
# signal wires.
set strap7_pitch 5.4

# Scan
# The first stage of each reset synchroniser stays out of the chains: its
# output may feed nothing but the second stage.
set scan_exclude {*reset_sync.stage1_n*}

# Placement
set place_density 0.60
set place_repair_timing 1
