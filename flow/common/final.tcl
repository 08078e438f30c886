# Final database, netlist, DEF and parasitics

source flow/common/open.tcl
read_db $::env(FLOW_INPUT)

# Write the hand-off files beside the database
set stem [file rootname $::env(FLOW_OUTPUT)]
write_verilog $stem.v
write_def $stem.def
write_db $::env(FLOW_OUTPUT)

# Extract once, for the views and the final report
read_kit_libs {slow}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stem.spef

set summary [open $::env(FLOW_REPORTS)/$::env(FLOW_STAGE).summary w]
puts $summary "final: [file tail $stem].odb, .v, .def and .spef written"
close $summary
