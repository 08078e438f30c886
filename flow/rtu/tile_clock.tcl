# rtu tile clock delay on the global routes
#
# The register trees were balanced to the tiles' flops on the clock-tree
# stage's estimate, with the tile pins at 263.0 ps at SS. On the
# resistance-aware global route they came at 229.5 to 240.3 ps, so the
# tiles' flops led the top's registers by about 30 ps: after the
# route-repair stage the worst path into a tile read -61.5 ps and the worst
# out of one +58.7 ps. Stages of the balance buffer go in at the root of
# the tile tree while the paths into the tiles are worse than those out of
# them by more than two stages' delay; setup and hold are then repaired
# again.
#
# The repair runs in a session of its own, as the route-repair stage's
# script on this stage's database: in the same session as the loop,
# repair_timing stopped with EST-0104 (inconsistent parasitics state) even
# after the wires were estimated and the constraints read again. The
# estimator refuses when it still holds nets as changed, which the loop's
# edits of the tile clock net presumably leave; this was not traced
# further.
#
# In a trial on the route-repair database the loop added two stages
# (-61.5, -38.6, -17.5 ps into the tiles; +58.7, +32.6, +8.9 ps out of
# them), and the repair after it ended at -17.6 ps WNS, -17.9 ps TNS at SS
# and +5.0 ps hold at FF, with 36,334 cells, on one thread each.

source flow/common/open.tcl
open_stage {slow fast} 1
source flow/rtu/route_settings.tcl
source flow/rtu/clock.tcl
estimate_parasitics -global_routing
read_sdc $::env(FLOW_SDC)

# A path that find_timing_paths returns lives only until its next call, so
# each slack is read at once.
proc tile_setup_slacks {} {
  set tiles [get_cells -filter "ref_name =~ [join $::block_masters |]" *]
  set into [lindex [find_timing_paths -path_delay max -corner slow \
    -to [get_pins -of_objects $tiles -filter "direction == input"]] 0]
  set into_slack [expr {[$into slack] * 1e12}]
  set out [lindex [find_timing_paths -path_delay max -corner slow \
    -from [get_pins -of_objects $tiles -filter "direction == output"]] 0]
  return [list $into_slack [expr {[$out slack] * 1e12}]]
}

set root [[block] findInst block_clock_root]
if {$root eq "NULL"} {
  error "no block_clock_root: the tile tree is not the clock-tree stage's"
}
set root_input [$root findITerm A]
lassign [$root getLocation] root_x root_y
set stage_delay 22.0
set stages 0
while {1} {
  lassign [tile_setup_slacks] into out
  puts [format "Tile clock delay stages %d: worst setup into the tiles %.1f ps, out of them %.1f ps" \
    $stages $into $out]
  if {$out - $into <= 2 * $stage_delay || $stages >= 6} break
  incr stages
  global_route -start_incremental
  set net [$root_input getNet]
  set delayed [odb::dbNet_create [block] tile_clock_delayed_$stages]
  $delayed setSigType CLOCK
  place_buffer $balance_buffer tile_clock_delay_$stages $net $delayed \
    [list [expr {$root_x - 2000 * $stages}] $root_y]
  $root_input disconnect
  $root_input connect $delayed
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

check_placement -verbose
global_connect

save_stage
estimate_parasitics -global_routing
report_stage 3 global
report_clock_tree
