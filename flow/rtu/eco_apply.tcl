# rtu threshold-voltage ECO on the extracted routes: the swaps made
#
# The ECO stage chose the swaps in a session whose global router took the
# wires off the nets of the swapped cells. Here they are made on the
# routed database with swapMaster alone, which keeps every wire: each swap
# is to a flavour of the same cell, with the same outline and pins.

source flow/common/open.tcl
open_stage {slow fast} 1
source flow/rtu/extract.tcl

set swapped 0
set file [open $::env(FLOW_SWAPS)]
foreach line [split [read $file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line name old new
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO apply: no instance $name"
  }
  if {[[$inst getMaster] getName] ne $old} {
    error "ECO apply: $name is [[$inst getMaster] getName], not $old"
  }
  set master [[ord::get_db] findMaster $new]
  if {$master eq "NULL"} {
    error "ECO apply: no cell $new"
  }
  $inst swapMaster $master
  incr swapped
}
close $file
puts "ECO apply: $swapped cells swapped"

# Every signal net with a driver and a load keeps its wire
set bare {}
foreach net [[block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend bare [$net getName]
  }
}
if {[llength $bare]} {
  error "ECO apply: [llength $bare] nets have no wire, [lrange $bare 0 9] ..."
}

save_stage
read_extracted_parasitics
report_stage 3 extracted
report_clock_tree
