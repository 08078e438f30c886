# rtu extraction for the timing ECO
#
# Extraction reorders the routed wires in the database, after which the
# detailed router can read a segment behind a downward via onto the layer
# above and route the whole level again. The ECO repair therefore reads
# the extracted wires from a file that this stage writes, in a session of
# its own that saves no database.

source flow/common/open.tcl
read_db $::env(FLOW_INPUT)
read_kit_libs {slow}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_OUTPUT)

set summary [open $::env(FLOW_REPORTS)/$::env(FLOW_STAGE).summary w]
puts $summary "eco_extract: [file tail $::env(FLOW_OUTPUT)] written from [file tail $::env(FLOW_INPUT)]"
close $summary
