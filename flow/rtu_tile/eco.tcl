# rtu_tile scan-enable repair on the routed database

source flow/common/open.tcl
open_stage {slow fast} 1
source flow/rtu_tile/route_settings.tcl

# Read the routed wires into both corners
# Extraction with both corners loaded annotates them unevenly, so each
# corner reads the same SPEF.
proc read_routed_parasitics {} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file rootname $::env(FLOW_OUTPUT)].eco.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  file delete $spef
}
read_routed_parasitics

# Buffer the scan enable
# Both modes hold scan_en constant, so no repair before routing saw its
# load: one buffer drove all 9,254 SE pins, a slew near 400 ns at sign-off.
# The case analysis is lifted for this repair only.
remove_fillers
global_route -start_incremental
set before {}
foreach inst [[block] getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Place the new buffers around the routed cells
set kept {}
foreach inst [[block] getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}

# Route what changed
# A net is routed again where a new or resized cell sits on it.
set changed {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [expr {[llength [[block] getInsts]] - [dict size $before]}] cells added, [dict size $changed] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(FLOW_REPORTS)/eco_drc.rpt -droute_end_iter 64 -verbose 1

# Fill again
set masters {}
foreach cell $fill_cells {
  foreach vt $::env(FLOW_VT) {
    lappend masters [regsub {_[A-Z]+$} $cell _[dict get $vt_tags $vt]]
  }
}
filler_placement $masters
check_placement -verbose
global_connect

save_stage
read_routed_parasitics
report_stage 3 extracted
report_clock_tree
