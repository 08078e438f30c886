# rtu pins

source flow/common/open.tcl
open_stage

set dbu [[block] getDbUnitsPerMicron]
set die [[block] getDieArea]
set tech [[ord::get_db] getTech]

# Sort a bus by bit index rather than as text
proc port_key {name} {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    return [list $base $bit]
  }
  return [list $name -1]
}

proc sort_ports {names} {
  set keyed [lmap name $names {concat [port_key $name] [list $name]}]
  return [lmap entry [lsort -integer -index 1 [lsort -index 0 $keyed]] {lindex $entry 2}]
}

# Spans of the north edge over tiles 1 and 2 and the channel between them
proc tile_span {index} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "rtu_tile"} continue
    if {[regexp {g_tile\\?\[([0-9]+)\\?\]} [$inst getName] -> found] && $found == $index} {
      set box [$inst getBBox]
      return [list [$box xMin] [$box xMax]]
    }
  }
  error "tile $index not found"
}
lassign [tile_span 1] tile1_left tile1_right
lassign [tile_span 2] tile2_left tile2_right
set named_spans [dict create \
  tile1 [list $tile1_left $tile1_right] \
  middle [list $tile1_right $tile2_left] \
  tile2 [list $tile2_left $tile2_right]]

set ports [lmap bterm [[block] getBTerms] {$bterm getName}]
set placed {}
foreach {group entry} $pin_groups {
  lassign $entry edge layer_name span patterns

  # Ports of the group in order
  set members {}
  foreach pattern $patterns {
    set matched [lsearch -all -inline -glob $ports $pattern]
    foreach name $matched {
      if {$name in $placed || $name in $members} {
        error "port $name falls in two pin groups"
      }
    }
    lappend members {*}[sort_ports $matched]
  }
  if {![llength $members]} {
    error "pin group $group matches no port"
  }

  # Edge span in database units
  set vertical [expr {$edge eq "left" || $edge eq "right"}]
  if {$vertical} {
    set edge_low [$die yMin]
    set edge_high [$die yMax]
  } else {
    set edge_low [$die xMin]
    set edge_high [$die xMax]
  }
  if {[dict exists $named_spans $span]} {
    lassign [dict get $named_spans $span] low high
  } else {
    lassign $span from to
    set low [expr {$edge_low + $from * ($edge_high - $edge_low)}]
    set high [expr {$edge_low + $to * ($edge_high - $edge_low)}]
  }

  # Tracks of the pin layer inside the span
  set layer [$tech findLayer $layer_name]
  set grid [[block] findTrackGrid $layer]
  set positions [expr {$vertical ? [$grid getGridY] : [$grid getGridX]}]
  set tracks {}
  foreach position $positions {
    if {$position >= $low && $position <= $high} {
      lappend tracks $position
    }
  }
  set count [llength $members]
  if {$count > [llength $tracks]} {
    error "pin group $group needs $count $layer_name tracks, its span has [llength $tracks]"
  }

  # Spread the group evenly over its tracks
  set width [expr {[$layer getWidth] / double($dbu)}]
  set length [expr {4 * [$layer getPitch] / double($dbu)}]
  set index 0
  foreach name $members {
    set track [lindex $tracks [expr {($index * [llength $tracks] + [llength $tracks] / 2) / $count}]]
    set along [expr {$track / double($dbu)}]
    switch $edge {
      left {set location [list [expr {[$die xMin] / double($dbu) + $length / 2}] $along]}
      right {set location [list [expr {[$die xMax] / double($dbu) - $length / 2}] $along]}
      top {set location [list $along [expr {[$die yMax] / double($dbu) - $length / 2}]]}
      bottom {set location [list $along [expr {[$die yMin] / double($dbu) + $length / 2}]]}
    }
    set size [expr {$vertical ? [list $length $width] : [list $width $length]}]
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  lappend placed {*}$members
  puts [format "Placed %d pins of %s on %s along the %s edge" $count $group $layer_name $edge]
}
foreach name $ports {
  if {$name ni $placed} {
    error "port $name is in no pin group"
  }
}

save_stage
report_stage
