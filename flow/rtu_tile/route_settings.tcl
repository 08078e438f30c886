# rtu_tile clock tree and routing settings

# Clock tree
# The tree runs on M4 and M5 with one strong SLVT buffer, which keeps the
# insertion delay near the tile's share of the budget.
set sram_masters {}
set sram_clock_pin clk
set cts_buffers {BUFx12_ASAP7_75t_SL}
set cts_root_buffer BUFx12_ASAP7_75t_SL
set cts_options {}

# Repair margins, in ps
# The tile's hold margin covers the few ps by which hold inside a block
# reads worse in flat timing than alone.
set setup_margin 0
set hold_margin 10

# Routing
set layer_adjustment 0.25
set layer_adjustments {}

# Fill
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L
  DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
