# rtu outline from the tile and macro sizes

# Snap a coordinate in um to a grid in um
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc size_of {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "master $master_name is not loaded"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

lassign [size_of rtu_tile] tile_width tile_height
lassign [size_of fakeram_256x64] stack_width stack_height
lassign [size_of fakeram_256x128] node_width node_height
lassign [size_of fakeram7_64x256] ray_state_width ray_state_height

# Tile pitch
# Tiles stand on the 0.432 um grid, so the pitch is rounded down to it and
# no channel comes out wider than its setting.
set pitch [expr {floor(($tile_width + $channel) / 0.432 + 1e-6) * 0.432}]
set die_width [snap [expr {$west_strip + 4 * $tile_width + 3 * $channel + $east_strip}] 0.432]
set die_height [snap [expr {2 * $edge_strip + 2 * $tile_height + $spine_height}] 2.16]
set spine_bottom [expr {$edge_strip + $tile_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
