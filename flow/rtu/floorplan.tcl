# rtu floorplan

source flow/common/open.tcl
open_stage
source flow/rtu/outline.tcl

set margin 1.08
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_layers
puts [format "Die %.3f x %.3f um, tile %.3f x %.3f um, aspect %.2f" \
  $die_width $die_height $tile_width $tile_height [expr {$die_width / $die_height}]]

save_stage
report_stage
