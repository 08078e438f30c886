# Detailed placement

source flow/common/open.tcl
open_stage

# Legalize
detailed_placement
optimize_mirroring

# Repair setup on the legal placement, then legalize what moved
if {$place_repair_timing} {
  estimate_parasitics -placement
  repair_timing -setup -skip_last_gasp
  detailed_placement
}
check_placement -verbose
global_connect

save_stage
report_stage
