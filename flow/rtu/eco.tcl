# rtu threshold-voltage ECO on the extracted routes: choice of swaps
#
# The repairs before the detailed route judge wires by the global router's
# estimate. Extracted, the routed top read -76.4 ps WNS at SS, on SRAM
# write paths from the intake with weak repeaters on long wires. This stage
# swaps cells on the failing paths to a faster threshold-voltage flavour of
# the same cell, which has the same outline and pins, so that no cell
# moves and no wire changes. A repair that also added buffers and resized
# cells (setup +5.1 ps, hold +5.0 ps in a trial) left the detailed router
# to route the whole top again, from 97,619 violations at a tenth of its
# first iteration, and was stopped (runs/top_full_route.rst).

source flow/common/open.tcl
open_stage {slow fast} 1
source flow/rtu/route_settings.tcl

# Extracted parasitics, the same SPEF for each corner (see report_stage)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $::env(FLOW_OUTPUT)].eco.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
file delete $spef
read_sdc $::env(FLOW_SDC)
puts [format "ECO start: WNS %.1f ps, TNS %.1f ps at SS, hold %.1f ps at FF" \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
  [worst_slack -min -corner fast]]

# Swap
# A faster flavour also speeds the short paths that share the cell: in a
# first trial the swaps met setup (+1.3 ps) and took the hold of an SRAM
# write-data input, whose hold time is 50 ps, from -19.8 to -48.8 ps at FF.
# Each round therefore takes back the swaps that lowered a cell's hold
# slack below the margin, keeps those cells as they are, and lets the
# repair choose others.
set original {}
foreach inst [[block] getInsts] {
  dict set original [$inst getName] [[$inst getMaster] getName]
}
proc hold_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
# Hold slack of every cell that may be swapped, before any swap
set hold_before {}
dict for {name master} $original {
  set inst [[block] findInst $name]
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE" ||
      [regexp {^(FILLER|DECAP|TAP)} [[$inst getMaster] getName]]} continue
  dict set hold_before $name [hold_slack $inst]
}

# The resizer's swap calls back into the global router, which must be set
# up for incremental work: without it, swapMaster crashed in
# GRouteDbCbk::instItermsDirty. Once it is, the router takes the detailed
# wires off the nets of every swapped cell (220 nets without a wire in a
# trial, whether or not the incremental route is ended). This session
# therefore only chooses the swaps and writes them out; the ECO apply stage
# makes them on the routed database with swapMaster alone, which keeps the
# wires.
global_route -start_incremental
set kept {}
for {set round 1} {$round <= 4} {incr round} {
  repair_timing -setup -sequence vt_swap -match_cell_footprint -skip_last_gasp \
    -setup_margin $setup_margin
  set undone 0
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $original $name] || [dict get $original $name] eq [[$inst getMaster] getName]} continue
    if {![dict exists $hold_before $name]} continue
    set before [dict get $hold_before $name]
    set limit [expr {min($before, $hold_margin)}]
    if {[hold_slack $inst] < $limit - 0.5} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $original $name]]
      set_dont_touch [get_cells $name]
      lappend kept $name
      incr undone
    }
  }
  puts [format "ECO round %d: %d swaps taken back for hold; WNS %.1f ps at SS, hold %.1f ps at FF" \
    $round $undone [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
  if {!$undone} break
}
if {[llength $kept]} {
  unset_dont_touch [get_cells $kept]
}

# Every change must be a flavour of the same cell with the same outline
set swaps {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![dict exists $original $name]} {
    error "ECO: the repair added $name ([$master getName])"
  }
  set old [dict get $original $name]
  if {$old eq [$master getName]} continue
  set old_master [[ord::get_db] findMaster $old]
  if {[regsub {_[A-Z]+$} $old ""] ne [regsub {_[A-Z]+$} [$master getName] ""] ||
      [$old_master getWidth] != [$master getWidth] ||
      [$old_master getHeight] != [$master getHeight]} {
    error "ECO: $name went from $old to [$master getName], not a flavour of the same cell"
  }
  lappend swaps [list $name $old [$master getName]]
}
if {[dict size $original] != [llength [[block] getInsts]]} {
  error "ECO: the repair removed cells"
}

# The swaps, one a line: instance, old cell, new cell
set file [open $::env(FLOW_OUTPUT) w]
puts $file "# Generated by flow/rtu/eco.tcl from $::env(FLOW_INPUT): threshold-voltage swaps"
foreach swap $swaps {
  puts $file [join $swap " "]
}
close $file
set summary [open $::env(FLOW_REPORTS)/$::env(FLOW_STAGE).summary w]
puts $summary [format "eco: %d swaps chosen; WNS %.1f ps at SS, hold %.1f ps at FF, as this session reads them after its swaps" \
  [llength $swaps] [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
close $summary
