# rtu timing ECO on the routed top: slew, setup and hold
#
# The repairs before the detailed route judge wires by the global router's
# estimate. On the last routed top, extracted, setup missed by 42.6 ps at
# SS on SRAM write data, hold by 41.6 ps at FF on 82 scan links (+12.3 ps
# on the global routes), and 67 pins broke the slew limit, seven of them
# on the net of scan_mode's inverter, which no repair had seen because
# both modes hold scan_mode at a constant. The threshold-voltage swaps of
# the ECO stage cannot add delay or split a long wire, so this stage
# repairs on the extracted wires, places the new and resized cells, and
# routes the nets that they touch.
#
# The wires come from the file of the ECO extraction stage, not from an
# extraction in this session: extraction reorders the routed wires, and a
# first trial that extracted in the repair's own session left the detailed
# router routing the whole top again.

source flow/common/open.tcl
open_stage {slow fast} 1
source flow/rtu/route_settings.tcl
source flow/rtu/extract.tcl
source flow/rtu/margins.tcl
source flow/rtu/clock.tcl
source flow/common/eco.tcl

# Margins on the extracted wires, in ps and percent
# Unchanged nets keep their extracted wires; the nets that the repairs
# make or change are estimated from placement, which reads short of the
# routed wire, so setup keeps more margin than hold.
set eco_setup_margin 10
set eco_hold_margin 8
set eco_slew_margin 10
set eco_cap_margin 10

# Wire model of the nets that the repairs change
# A net that a repair makes or changes loses its extracted wire and is
# estimated from placement with the kit's mean wire resistance and
# capacitance per um. On the last routed top each round met setup in its
# session and missed once routed (+10.2 ps in the session, -48.8 ps
# routed, on a net whose cells were resized and whose routed wire came
# back the same). On this build's first ECO input the extracted wires of
# the signal nets estimated at 2 fF or more read 1.141 times their
# placement estimates in sum (1.00 at 2 to 4 fF, 1.17 at 8 to 16 fF, a
# tenth of the nets over 1.5 times). So the session first compares, on
# its own input, the extracted wire capacitance of those nets with their
# placement estimates, and scales the signal wire's resistance and
# capacitance per um by the ratio of the two sums (never below 1) before
# the estimates that the repairs use. Clock nets keep their own model.
set eco_calibration_floor 2e-15
proc calibrate_wire_rc {} {
  global eco_calibration_floor
  set scene [sta::find_scene slow]
  estimate_parasitics -placement
  set estimates {}
  foreach net [get_nets -hierarchical *] {
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} continue
    set estimate [$net wire_capacitance $scene max]
    if {$estimate >= $eco_calibration_floor} {
      dict set estimates [get_full_name $net] $estimate
    }
  }
  read_spef -corner slow $::env(FLOW_SPEF)
  set estimated 0.0
  set extracted 0.0
  dict for {name estimate} $estimates {
    set estimated [expr {$estimated + $estimate}]
    set extracted [expr {$extracted + [[get_nets $name] wire_capacitance $scene max]}]
  }
  if {$estimated <= 0 || $extracted <= 0} {
    error "ECO wire model: no signal net with a placement estimate of 2 fF or more and an extracted wire"
  }
  set scale [expr {max(1.0, $extracted / $estimated)}]
  # The kit's values in SI units per metre, set again in the user's units per um
  set um [sta::distance_ui_sta 1.0]
  set resistance [expr {[est::wire_signal_resistance $scene] * $scale * $um}]
  set capacitance [expr {[est::wire_signal_capacitance $scene] * $scale * $um}]
  set_wire_rc -signal -resistance [sta::resistance_sta_ui $resistance] \
    -capacitance [sta::capacitance_sta_ui $capacitance]
  return [format "ECO wire model: %d signal nets estimated at 2 fF or more, %.3f pF estimated and %.3f pF extracted, signal wire resistance and capacitance scaled by %.3f" \
    [dict size $estimates] [expr {$estimated * 1e12}] [expr {$extracted * 1e12}] $scale]
}

# Parasitics
# Placement estimates first, then the extracted wires over them: the
# resizer estimates from placement each net that it makes or changes and
# every other net keeps its extracted wire. With the extracted wires alone
# the resizer has no model for a changed net ("EST-0027 ... Using wire
# load models", that is no wire at all): in a trial it put a BUFx2 on
# 42 fF of crossbar wire, and the routed top read -61.9 ps where the
# session had read -36.9 ps.
proc read_eco_parasitics {} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_SPEF)
  }
  # Port budgets count from the mean clock arrival on these wires
  read_sdc $::env(FLOW_SDC)
}

# Load pins over their slew limit at SS, as the constraints report them
proc slew_violating_loads {} {
  set file $::env(FLOW_REPORTS)/$::env(FLOW_STAGE).long_wires.rpt
  report_check_types -max_slew -violators -corner slow > $file
  set stream [open $file]
  set loads {}
  foreach line [split [read $stream] \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} continue
    lappend loads $pin
  }
  close $stream
  return $loads
}

proc slew_violations {} {
  set count 0
  foreach corner {slow fast} {
    report_check_types -max_slew -max_capacitance -violators -corner $corner \
      > $::env(FLOW_REPORTS)/$::env(FLOW_STAGE).$corner.slew.rpt
    set file [open $::env(FLOW_REPORTS)/$::env(FLOW_STAGE).$corner.slew.rpt]
    foreach line [split [read $file] \n] {
      if {[regexp {\(VIOLATED\)} $line]} {
        incr count
      }
    }
    close $file
  }
  return $count
}

proc eco_line {label} {
  set line [format "ECO %s: WNS %.1f ps, TNS %.1f ps at SS, hold %.1f ps, TNS %.1f ps at FF, %d slew or capacitance violations at SS and FF" \
    $label [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [total_negative_slack -min -corner fast] [slew_violations]]
  puts $line
  return $line
}

# Repair
# The incremental global route starts ahead of the placement estimates,
# as in the tile's ECO: started after them, the first inserted buffer
# stopped the session with EST-0104 (inconsistent parasitics state).
remove_fillers
set before [instance_masters]
global_route -start_incremental
set wire_line [calibrate_wire_rc]
puts $wire_line
read_eco_parasitics
set lines [list $wire_line [eco_line start]]

# Useful skew at the SRAMs
# An SRAM whose inputs have less than the target slack and whose outputs
# have plenty gets buffers on its clock pin, one at a time, until its
# inputs reach the target or its outputs come within a buffer's delay
# (about 30 ps at most) of the floor. Its clock must stay within the
# registers' spread for the flat skew limit, so no buffer goes in once the
# pin is within a buffer of the registers' mean arrival plus 40 ps at SS.
# An SRAM on a shallow branch of the register tree can also come far ahead
# of the registers (g_tile[0]'s stack bank at 361 ps against a mean of
# 490 ps on the clock-tree stage's estimate), which the flat skew limit
# counts, so an SRAM more than 40 ps ahead of the mean gets buffers too,
# whatever its inputs' slack. Hold at its inputs is repaired below.
set skew_target 40
set skew_floor 150
set skew_buffer BUFx12_ASAP7_75t_SL
set skew_most 6
set skew_mean [mean_clock_arrival clk slow]
set skew_earliest [expr {$skew_mean - 40}]
set skew_latest [expr {$skew_mean + 40}]
proc pin_worst_slack {pins} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set skew_lines {}
set skew_count 0
foreach inst [[block] getInsts] {
  if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] < 0} continue
  set name [$inst getName]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input && name != $sram_clock_pin"]
  set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set in_slack [pin_worst_slack $inputs]
  set out_slack [pin_worst_slack $outputs]
  set start [list $in_slack $out_slack]
  set added 0
  set clock_pin [get_pins $name/$sram_clock_pin]
  while {1} {
    set arrival [mean_pin_arrival $clock_pin clk]
    if {!($in_slack < $skew_target || $arrival < $skew_earliest)} break
    if {$out_slack <= $skew_floor + 30 || $added >= $skew_most || $arrival + 30 > $skew_latest} break
    set iterm [$inst findITerm $sram_clock_pin]
    lassign [$iterm getAvgXY] found x y
    incr skew_count
    insert_buffer -buffer_cell $skew_buffer -load_pins [get_pins $name/$sram_clock_pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name sram_skew_$skew_count -net_name sram_skew_$skew_count
    incr added
    set in_slack [pin_worst_slack $inputs]
    set out_slack [pin_worst_slack $outputs]
  }
  if {$added} {
    set line [format "ECO useful skew: %s clock pin %d buffers later, at %.1f ps; inputs %.1f to %.1f ps, outputs %.1f to %.1f ps at SS" \
      $name $added [mean_pin_arrival $clock_pin clk] [lindex $start 0] $in_slack [lindex $start 1] $out_slack]
    puts $line
    lappend skew_lines $line
  }
}

# Long wires
# On the last routed top most slew violations were loads 90 to 110 um from
# their driver (up to 471 ps at SS), which the global-route estimate with
# a 20% margin had passed and which a repair on estimated wires would pass
# again. The violating loads of each net get one buffer, halfway from the
# driver to their centre, which drives them. A first version that left
# nets of more than five pins alone passed over 25 mux inputs on crossbar
# nets at up to 378 ps. Nets with more than 16 violating loads, such as
# those of the scan controls, are left to the design repair below.
set long_wire_buffer BUFx6f_ASAP7_75t_L
set long_wire_count 0
set long_wire_loads [slew_violating_loads]
set long_wire_nets {}
set long_wire_net_of {}
foreach pin $long_wire_loads {
  set net [get_nets -of_objects $pin]
  dict lappend long_wire_nets [get_full_name $net] $pin
  dict set long_wire_net_of [get_full_name $net] $net
}
dict for {name loads} $long_wire_nets {
  if {[llength $loads] > 16} continue
  set driver [get_pins -quiet -of_objects [dict get $long_wire_net_of $name] -filter "direction == output"]
  if {[llength $driver] != 1} continue
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x1 y1
  set x2 0
  set y2 0
  foreach pin $loads {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set x2 [expr {$x2 + double($x) / [llength $loads]}]
    set y2 [expr {$y2 + double($y) / [llength $loads]}]
  }
  incr long_wire_count
  insert_buffer -buffer_cell $long_wire_buffer -load_pins $loads \
    -location [list [ord::dbu_to_microns [expr {round(($x1 + $x2) / 2)}]] [ord::dbu_to_microns [expr {round(($y1 + $y2) / 2)}]]] \
    -buffer_name long_wire_$long_wire_count -net_name long_wire_$long_wire_count
}
lappend skew_lines "ECO long wires: [llength $long_wire_loads] load pins over the slew limit at SS on [dict size $long_wire_nets] nets, $long_wire_count buffers"
puts [lindex $skew_lines end]

tile_margins 1
# Both modes hold scan_en and scan_mode at a constant, so the case analysis
# is lifted for the design repair, as in the route repair.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -skip_last_gasp -skip_buffer_removal -setup_margin $eco_setup_margin
repair_hold $eco_hold_margin
# The reset ports' hold as the shift mode times it (see the route repair)
unset_path_exceptions -hold -from [get_ports {rst_n axi_rst_n}]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival axi_clk] -min 0 [get_ports axi_rst_n]
repair_hold $eco_hold_margin
tile_margins 0
read_sdc $::env(FLOW_SDC)
lappend lines {*}$skew_lines
lappend lines [eco_line "repaired, before the new nets are routed"]

# Place new and resized cells, and fill the rows again
place_changed $before
fill_rows

# Take the wires off every net of a new or resized cell
set count_line [clear_changed_wires $before]
set access_count [clear_access_nets]
if {$access_count > 0} {
  append count_line ", and $access_count nets that an earlier run of this stage met without a pin access point"
}
puts $count_line
lappend lines $count_line
global_route -end_incremental -congestion_report_file $::env(FLOW_REPORTS)/congestion_eco_repair.rpt

# Route the changed nets
# Every other net keeps its wires, so the router's first iterations route
# only the nets without any.
route_changed_nets $::env(FLOW_REPORTS)/eco_repair_drc.rpt
save_stage

# Timing on the new wires, extracted after the database is written
read_extracted_parasitics
lappend lines [eco_line routed]
report_stage 3 extracted
report_clock_tree
set summary [open $::env(FLOW_REPORTS)/$::env(FLOW_STAGE).summary a]
puts $summary [join $lines \n]
close $summary
