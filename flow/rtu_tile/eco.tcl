# rtu_tile scan-enable repair on the routed database

source flow/common/open.tcl
open_stage {slow fast} 1
source flow/rtu_tile/route_settings.tcl
source flow/common/eco.tcl

# Buffer the scan enable
# Both modes hold scan_en constant, so no repair before routing saw its
# load: one buffer drove all 9,254 SE pins, a slew near 400 ns at sign-off.
# The case analysis is lifted for this repair only.
# The repair runs on placement estimates and nothing is extracted before
# the detailed route. Extraction rewrites every routed wire in connection
# order, and the router can read a segment after a downward via in such a
# wire onto the layer above, so the whole tile would be in violation.
remove_fillers
global_route -start_incremental
set before [instance_masters]
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Place new and resized cells, and fill the rows ahead of routing
place_changed $before
fill_rows

# Clear the wires of changed nets
puts [clear_changed_wires $before]
global_route -end_incremental

# Save the placed database
write_db [file rootname $::env(FLOW_OUTPUT)]_placed.odb

source flow/rtu_tile/eco_route.tcl
