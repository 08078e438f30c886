# rtu, functional mode

# Clocks
# axi_clk is synchronous to clk with rising edges aligned, so the two are
# timed together: no clock groups and no false paths between them.
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name axi_clk -period 2000 [get_ports axi_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros come with a typical view only, so they take 10%.
set srams [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Test controls
# Hold scan enable and test mode off, so that only functional paths are
# timed and each reset passes through its synchroniser.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

proc inputs {patterns} {
  return [get_ports -filter "direction == input" $patterns]
}
proc outputs {patterns} {
  return [get_ports -filter "direction == output" $patterns]
}

# Ray stream
set_input_delay {*}$core -max 550 [inputs ray_in_*]
set_input_delay {*}$core -min 0 [inputs ray_in_*]
set_output_delay {*}$core -max 550 [outputs ray_in_*]
set_output_delay {*}$core -min 0 [outputs ray_in_*]

# Node fetch, leaf and done records, t-max updates
set_input_delay {*}$core -max 400 [inputs {node_* leaf_* done_* tmax_*}]
set_input_delay {*}$core -min 0 [inputs {node_* leaf_* done_* tmax_*}]
set_output_delay {*}$core -max 400 [outputs {node_* leaf_* done_*}]
set_output_delay {*}$core -min 0 [outputs {node_* leaf_* done_*}]

# Registers
set_input_delay {*}$axi -max 1000 [inputs s_axi_*]
set_input_delay {*}$axi -min 0 [inputs s_axi_*]
set_output_delay {*}$axi -max 1000 [outputs s_axi_*]
set_output_delay {*}$axi -min 0 [outputs s_axi_*]

# Scan
set_input_delay {*}$core -max 400 [inputs scan_*]
set_input_delay {*}$core -min 0 [inputs scan_*]
set_output_delay {*}$core -max 400 [outputs scan_*]
set_output_delay {*}$core -min 0 [outputs scan_*]

# Tile scan inputs
# A tile's scan_in reaches nothing but the SI pins of its scan flops, which
# are selected only while scan_en is 1, and this mode holds scan_en at 0.
# The tile's timing model keeps the SI setup and hold arcs without that
# condition, so the paths are cut here. The check-scan-paths target proves
# the fan-out on the tile's final netlist, and shift mode times them. The
# cut goes through the tile pins rather than to them: where the tiles are
# read as netlists, as in the flat timing check, those pins are
# hierarchical and end no path, so a cut to them matched nothing there.
set tiles [get_cells -filter "ref_name == rtu_tile" *]
set_false_path -through [get_pins -of_objects $tiles -filter "direction == input && name =~ scan_in*"]

# Resets
# rst_n and axi_rst_n are asynchronous, and in this mode reach only the
# first stage of their synchronisers. Bound that wire to one core period
# and drop its hold check, which has no meaning for an asynchronous input.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
