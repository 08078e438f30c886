# rtu extracted parasitics

# Extract the routed wires, and read the constraints again on them
# With two corners loaded, extraction annotates them unevenly (the tile's
# routed report read +160.6 ps setup against sign-off's +18.9), so each
# corner reads the same SPEF. The port budgets take the registers' mean
# clock arrival when the constraints are read: read before extraction,
# the routed top reported -110.0 ps against -76.4 ps.
proc read_extracted_parasitics {} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file rootname $::env(FLOW_OUTPUT)].extracted.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  file delete $spef
  read_sdc $::env(FLOW_SDC)
}
