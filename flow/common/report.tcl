# Stage reports

proc std_cell_count {} {
  set cells 0
  set flops 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    if {[$master isSequential]} {
      incr flops
    }
  }
  return [list $cells $flops]
}

proc std_cell_area {} {
  set area 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [[block] getDbUnitsPerMicron]
  return [expr {double($area) / $dbu / $dbu}]
}

# Write reports/STAGE.rpt and a few summary lines for the build log.
# Timing is at the slow corner; before placement it has no wires.
proc report_stage {{paths 3}} {
  set stage $::env(FLOW_STAGE)
  set rpt $::env(FLOW_REPORTS)/$stage.rpt
  set placed 0
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP" && ![[$inst getMaster] isBlock]} {
      set placed [$inst isPlaced]
      break
    }
  }
  if {$placed} {
    estimate_parasitics -placement
  }

  set die [[block] getDieArea]
  set dbu [[block] getDbUnitsPerMicron]
  set width [expr {double([$die dx]) / $dbu}]
  set height [expr {double([$die dy]) / $dbu}]
  lassign [std_cell_count] cells flops
  set wns [worst_slack -max -corner slow]
  set tns [total_negative_slack -max -corner slow]

  # Summary
  set lines [list \
    [format "%s: die %.3f x %.3f um, %d cells (%d sequential)" $stage $width $height $cells $flops] \
    [format "%s: WNS %.1f ps, TNS %.1f ps at SS%s" $stage $wns $tns [expr {$placed ? "" : ", no wires"}]]]
  set summary [open $::env(FLOW_REPORTS)/$stage.summary w]
  puts $summary [join $lines \n]
  close $summary

  # Report
  set out [open $rpt w]
  puts $out [join $lines \n]
  close $out
  tee -file $rpt -append {report_design_area}
  tee -file $rpt -append {report_tns -digits 1}
  tee -file $rpt -append "report_checks -path_delay max -corner slow -group_path_count $paths -fields {slew cap fanout} -digits 1"
}
