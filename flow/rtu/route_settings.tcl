# rtu clock tree and routing settings

# Clock tree
# The SRAMs' clock pins hang on the register tree. The tiles get a tree of
# their own, and the register trees are delayed by a chain of balance
# buffers to the latency of the tiles' flops.
# Each SRAM's own buffer is driven from the net that drives its nearest
# leaf buffer, so the SRAM is clocked with the leaf's registers. Four
# levels up, as before the node banks' read registers, put the SRAMs at
# 275 ps against 492 to 561 ps at the registers (flat skew 285.7 ps).
set sram_masters {fakeram_256x64 fakeram_256x128 fakeram7_64x256}
set sram_clock_pin clk
set sram_levels_up 1
set block_masters {rtu_tile}
set block_clock_pin clk
set balance_buffer BUFx4_ASAP7_75t_SL
# A stage of the tile tree is mostly the buffer's own delay at SS, so the
# repeaters are strong and far apart (223 ps to the tile pins in a trial
# with M7 wires, against 276 ps for BUFx12 every 100 um).
set block_buffer BUFx16f_ASAP7_75t_SL
set block_tree_spacing 150
set cts_buffers {BUFx12_ASAP7_75t_SL}
set cts_root_buffer BUFx12_ASAP7_75t_SL
# Give each leaf cluster to the nearer branch at every split of the
# register tree. With the default cap (0.6 of a split's clusters per
# branch) the clusters beside the tmax ports at the east edge went to a
# branch in the west half, over 300 um away, and their registers came up
# to 128 ps after the mean at SS.
set cts_options {-clustering_unbalance_ratio 1.0}

# Lane repeaters, in um
# A lane's last wire to a far tile ran 250 um unbuffered with a slew of
# 730 ps at the tile pin in a trial tree, which no slew limit caught
# because the tile's view sets none on its inputs.
set max_wire_length 150
# The clock-tree stage splits wires on the placement estimate, which reads
# shorter than the global routes: on the last top it found 297 long wires
# and the route repair 725 more, whose 1,077 buffers changed 1,005 routed
# nets and crowded M6 over the macro row. Splitting at 120 um there, the
# repeater spacing of the floorplan's lane budget, leaves the route repair
# less to change (at 100 um, a trial split 3,568 nets with 3,867 buffers).
set placement_wire_length 120

# Repair margins, in ps and percent
# Extracted, the routed top missed hold at FF by 19.8 ps where the global
# routes read +3.4 ps, and 73 pins went over the slew limit, most by less than 12%,
# where the estimate read none.
set setup_margin 0
set hold_margin 15
set slew_margin 20
set cap_margin 20

# Routing
# The upper layers carry the spine's long east-west wires, and their
# tracks are mostly free of pin access, so less is held back there.
set layer_adjustment 0.25
set layer_adjustments {M4 0.1 M5 0.15 M6 0.1 M7 0.1}

# Fill
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L
  DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
