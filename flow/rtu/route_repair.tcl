# rtu repair on the global routes

source flow/common/open.tcl
open_stage {slow fast} 1
source flow/rtu/route_settings.tcl
source flow/rtu/margins.tcl

# Repair without removing buffers
# The block global-route stage's timing repair, which the top used before,
# removed 339 buffers, judging the merged nets before they had routes. Once
# routed, lanes and scan links ran 300 to 450 um behind one buffer (slews
# up to 2.6 ns, -885 ps at SS against -194 ps as the repair saw it). Long
# wires are split again here, and timing repair may then only add and
# resize. The constraints are read again on the routed wires, so that the
# port budgets count from the register nearest the mean arrival on them
# (see the global-route stage).
estimate_parasitics -global_routing
read_sdc $::env(FLOW_SDC)
global_route -start_incremental
tile_margins 1
# Both modes hold scan_en and scan_mode at a constant, so a repair under
# the constraints sees no slew on the nets that they drive: at the last
# sign-off the net of scan_mode's inverter had 1,362 ps at SS. The case
# analysis is lifted for the design repair only, as the tile's placement
# stage does for its scan enable.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -skip_last_gasp -skip_buffer_removal -setup_margin $setup_margin
repair_hold $hold_margin

# Repair the reset ports' hold as the shift mode times it
# In test mode the resets bypass their synchronisers and are timed as
# inputs, while this mode drops their hold check; axi_rst_n missed hold
# there by 57.3 ps at SS on the last routed top. The session reads only
# the functional constraints, so their hold check is put back here.
unset_path_exceptions -hold -from [get_ports {rst_n axi_rst_n}]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival axi_clk] -min 0 [get_ports axi_rst_n]
repair_hold $hold_margin
tile_margins 0
detailed_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_REPORTS)/congestion_route_repair.rpt

# Repair antennas ahead of detailed routing
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
global_connect

save_stage
estimate_parasitics -global_routing
report_stage 3 global
report_clock_tree
