# rtu macro placement

source flow/common/open.tcl
open_stage
source flow/rtu/outline.tcl
set db [ord::get_db]

# Find the tiles and SRAMs by master, and number them from their names
set tiles [dict create]
set stack_banks [dict create]
set node_banks [dict create]
set ray_state_banks [dict create]
foreach inst [[block] getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    rtu_tile {
      regexp {g_tile\\?\[([0-9]+)\\?\]} $name -> index
      dict set tiles $index $inst
    }
    fakeram_256x64 {
      regexp {g_tile\\?\[([0-9]+)\\?\]} $name -> index
      dict set stack_banks $index $inst
    }
    fakeram_256x128 {
      regexp {g_node_bank\\?\[([0-9]+)\\?\]} $name -> index
      dict set node_banks $index $inst
    }
    fakeram7_64x256 {
      regexp {g_pair\\?\[([0-9]+)\\?\]} $name -> index
      dict set ray_state_banks $index $inst
    }
  }
}
foreach {kind found wanted} [list tiles $tiles 8 "stack banks" $stack_banks 8 \
    "node banks" $node_banks 8 "ray-state banks" $ray_state_banks 4] {
  if {[dict size $found] != $wanted} {
    error "found [dict size $found] $kind, expected $wanted"
  }
}

# Tiles
# The north row stands in R0 and the south row in MX, so that every tile's
# pins face the spine. Tile c+4 lies below tile c.
for {set column 0} {$column < 4} {incr column} {
  set x [snap [expr {$west_strip + $column * $pitch}] 0.432]
  place_macro -macro_name [[dict get $tiles $column] getName] \
    -location [list $x [snap $spine_top 0.27]] -orientation R0
  place_macro -macro_name [[dict get $tiles [expr {$column + 4}]] getName] \
    -location [list $x [snap $edge_strip 0.27]] -orientation MX
}

# Spine segments
# Each tile pair owns one tile pitch of the spine. Its macros stand in R0
# with their M4 pins on the west edge, each behind an equal channel of
# standard cells.
set row_bottom [snap [expr {$spine_bottom + ($spine_height - $node_height) / 2}] 2.16]
set widths [dict create stack $stack_width ray_state $ray_state_width \
  node_even $node_width node_odd $node_width]
set used 0.0
foreach slot $segment_order {
  set used [expr {$used + [dict get $widths $slot]}]
}
set pin_channel [expr {($pitch - $used) / [llength $segment_order]}]
puts [format "Spine segment %.2f um: macros %.2f um, pin channels %.2f um" $pitch $used $pin_channel]
if {$pin_channel < 5.0} {
  error [format "pin channels of %.2f um are below 5 um" $pin_channel]
}
for {set pair 0} {$pair < 4} {incr pair} {
  set x [expr {$west_strip + $pair * $pitch - $channel / 2}]
  foreach slot $segment_order {
    set x [expr {$x + $pin_channel}]
    set left [snap $x 0.054]
    switch $slot {
      stack {
        # Tile pair's stack banks share one slot, the north tile's on top
        # Back to back, the lower bank's top read-data pin broke the M4
        # spacing to the upper bank in the detailed route, so the pair
        # stands a gap apart, centred on the row.
        place_macro -macro_name [[dict get $stack_banks [expr {$pair + 4}]] getName] \
          -location [list $left [expr {$row_bottom - $stack_gap / 2}]] -orientation R0
        place_macro -macro_name [[dict get $stack_banks $pair] getName] \
          -location [list $left [expr {$row_bottom + $node_height - $stack_height + $stack_gap / 2}]] -orientation R0
      }
      ray_state {
        set bottom [snap [expr {$row_bottom + ($node_height - $ray_state_height) / 2}] 0.048]
        place_macro -macro_name [[dict get $ray_state_banks $pair] getName] \
          -location [list $left $bottom] -orientation R0
      }
      node_even {
        place_macro -macro_name [[dict get $node_banks [expr {2 * $pair}]] getName] \
          -location [list $left $row_bottom] -orientation R0
      }
      node_odd {
        place_macro -macro_name [[dict get $node_banks [expr {2 * $pair + 1}]] getName] \
          -location [list $left $row_bottom] -orientation R0
      }
    }
    set x [expr {$x + [dict get $widths $slot]}]
  }
}

# Rows around the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Tie cells, one for each load
set vt [dict get $vt_tags [lindex $::env(FLOW_VT) 0]]
foreach {cell pin} [list TIELOx1_ASAP7_75t_$vt L TIEHIx1_ASAP7_75t_$vt H] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$pin
}

# Taps and row ends
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_$vt -endcap_master TAPCELL_ASAP7_75t_$vt

# Taps in short rows
# tapcell leaves rows shorter than a tap pitch beside the macros empty, so
# put one tap at the middle of every row that has none.
set tap_master [$db findMaster TAPCELL_ASAP7_75t_$vt]
set taps_by_row [dict create]
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
  }
}
set added 0
foreach row [[block] getRows] {
  set box [$row getBBox]
  set row_y [$box yMin]
  set tapped 0
  if {[dict exists $taps_by_row $row_y]} {
    foreach x [dict get $taps_by_row $row_y] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set tapped 1
        break
      }
    }
  }
  if {$tapped} continue
  set site [[$row getSite] getWidth]
  set x [expr {[$box xMin] + (([$box xMax] - [$box xMin]) / 2 / $site) * $site}]
  set tap [odb::dbInst_create [block] $tap_master "short_row_tap_$added"]
  $tap setOrient [$row getOrient]
  $tap setLocation $x $row_y
  $tap setPlacementStatus LOCKED
  incr added
}
puts "Added $added taps in short rows"

save_stage
report_stage
