# Scan insertion

source flow/common/open.tcl
source flow/common/scan.tcl
open_stage

set scan_enable [[block] findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "the design has no scan_en net"
}

# Swap every flop for its scan twin
set swapped 0
set kept {}
foreach inst [[block] getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} continue
  if {[excluded [$inst getName]]} {
    lappend kept [$inst getName]
    continue
  }
  swap_flop $inst [[ord::get_db] findMaster $twin] $scan_enable
  incr swapped
}
global_connect
puts "Swapped $swapped flops for scan flops; kept [llength $kept] out of scan"
foreach name $kept {
  puts "  not scanned: $name"
}

# Free the scan outputs that the RTL ties to constants
# Chains are stitched after global placement, in order of location. A
# scan_out driven by a hardened block's chain keeps its net.
set chains [llength [bus_bits scan_in]]
set freed 0
foreach port [bus_bits scan_out] {
  set net [$port getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 1} continue
  $port disconnect
  if {[remove_constant_driver $net]} {
    $port connect [odb::dbNet_create [block] [$port getName]]
    incr freed
  } else {
    $port connect $net
  }
}
puts "Freed $freed scan outputs from constants; $chains chains run from scan_in to scan_out"

save_stage
report_stage
