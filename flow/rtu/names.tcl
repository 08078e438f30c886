# rtu net names apart from instance names
#
# Verilog holds a module's nets and instances in one name space, while the
# database keeps them apart. The clock-tree stage gives the nets that its
# SRAM and tile clock buffers drive the buffers' own names (sram_clock_N,
# block_clock_*): the netlist written from the route-repair database
# declared 41 names twice, and Verilator refused it in the scan flush.
# The clock-tree stage renames them; this stage checks the routed database
# again, before the final stage writes the netlist, the DEF and the
# parasitics. Nets keep their wires; no cell changes.

source flow/common/open.tcl
open_stage {slow fast} 1
source flow/rtu/clock.tcl
source flow/rtu/extract.tcl
set renamed [rename_nets_apart]

# Check that no net still bears an instance's name
set left 0
foreach net [[block] getNets] {
  if {[[block] findInst [$net getName]] ne "NULL"} {
    incr left
  }
}
if {$left > 0} {
  error "names: $left nets still bear an instance's name"
}

save_stage

# Report on the extracted wires
# The detailed-route stage reports with the constraints read before
# extraction.
read_extracted_parasitics
report_stage 3 extracted
report_clock_tree
set summary [open $::env(FLOW_REPORTS)/$::env(FLOW_STAGE).summary a]
puts $summary "names: $renamed nets renamed apart from instances of the same name"
close $summary
