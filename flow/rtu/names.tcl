# rtu net names apart from instance names
#
# Verilog holds a module's nets and instances in one name space, while the
# database keeps them apart. The clock-tree stage gives the nets that its
# SRAM and tile clock buffers drive the buffers' own names (sram_clock_N,
# block_clock_*): the netlist written from the route-repair database
# declared 41 names twice, and Verilator refused it in the scan flush.
# Each net that bears an instance's name is renamed here, before the final
# stage writes the netlist, the DEF and the parasitics. Nets keep their
# wires; no cell changes.

source flow/common/open.tcl
read_db $::env(FLOW_INPUT)

set renamed 0
foreach net [[block] getNets] {
  set name [$net getName]
  if {[[block] findInst $name] eq "NULL"} continue
  set new ${name}_net
  while {[[block] findNet $new] ne "NULL" || [[block] findInst $new] ne "NULL"} {
    append new _
  }
  $net rename $new
  incr renamed
}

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
set summary [open $::env(FLOW_REPORTS)/$::env(FLOW_STAGE).summary w]
puts $summary "names: $renamed nets renamed apart from instances of the same name"
close $summary
