# Spine track budget

# Report a finding, or stop at once
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc stop {message} {
  puts "FAIL: $message"
  puts "SPINE TRACKS CHECK FAILED"
  exit 1
}

# Estimates of the track budget
# Typed in from Floorplan and clocking, Track budget (tables "M6 capacity at
# one cut", after straps and usable, and "Wires crossing each cut") and L1
# bus. They are printed beside the measured figures and judge nothing.
set m6_estimate {
  north_row {830 623} north_band {107 80} macro_row {1125 844}
  south_band {107 80} south_row {830 623}
}
set m6_total_estimate {3001 2250}
set wires_estimate {W 353 0|1 1834 1|2 2020 2|3 1954 E 461}
set channel_estimate {M5 250 M7 187}

# Limit
# SPINE_TRACK_SHARE lowers the share of the free tracks that the wires may
# take, so that the check can be seen to fail. Sign-off use leaves it unset.
set limit 1.0
if {[info exists ::env(SPINE_TRACK_SHARE)]} {
  set limit $::env(SPINE_TRACK_SHARE)
  if {![string is double -strict $limit] || $limit <= 0 || $limit > 1} {
    stop "SPINE_TRACK_SHARE is '$limit', not a share above 0 and at most 1"
  }
  puts [format "Checking with the limit lowered to %.1f%% of the free tracks" [expr {100.0 * $limit}]]
}

# Read the database
if {![info exists ::env(FLOW_INPUT)] || $::env(FLOW_INPUT) eq ""} {
  stop "FLOW_INPUT is not set"
}
set input $::env(FLOW_INPUT)
if {![file isfile $input]} {
  stop "$input does not exist"
}
puts "Checking $input against the track budget"
if {[catch {read_db $input} message]} {
  stop "cannot read $input: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$input holds no block"
}
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# Find the tiles and SRAMs
# Tiles of the north row stand in R0 and those of the south row in MX.
# Every other block is an SRAM of the spine.
set north {}
set south {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
  if {[$master getName] ne "rtu_tile"} {
    lappend srams $entry
  } elseif {[$inst getOrient] eq "R0"} {
    lappend north $entry
  } elseif {[$inst getOrient] eq "MX"} {
    lappend south $entry
  } else {
    stop "tile [$inst getName] stands in [$inst getOrient], neither R0 nor MX"
  }
}
if {[llength $north] != 4 || [llength $south] != 4} {
  stop "found [llength $north] tiles in R0 and [llength $south] in MX, not 4 of each"
}
if {[llength $srams] == 0} {
  stop "found no SRAMs"
}
set north [lsort -integer -index 0 $north]
set south [lsort -integer -index 0 $south]
foreach upper $north lower $south {
  if {[lindex $upper 0] != [lindex $lower 0] || [lindex $upper 2] != [lindex $lower 2]} {
    stop "tiles [lindex $upper 4] and [lindex $lower 4] do not share a column"
  }
}
foreach row [list $north $south] {
  foreach tile $row {
    if {[lindex $tile 1] != [lindex $row 0 1] || [lindex $tile 3] != [lindex $row 0 3]} {
      stop "tile [lindex $tile 4] is out of line with [lindex $row 0 4]"
    }
  }
}

# Mark out the regions, north to south
set die [$block getDieArea]
set north_bottom [lindex $north 0 1]
set north_top [lindex $north 0 3]
set south_bottom [lindex $south 0 1]
set south_top [lindex $south 0 3]
set row_bottom [tcl::mathfunc::min {*}[lmap sram $srams {lindex $sram 1}]]
set row_top [tcl::mathfunc::max {*}[lmap sram $srams {lindex $sram 3}]]
if {$row_bottom < $south_top || $row_top > $north_bottom} {
  stop "the SRAMs reach from y = [um $row_bottom] to [um $row_top] um, outside the spine between the tile rows"
}
set regions [list \
  north_strip "North strip" $north_top [$die yMax] \
  north_row "North tile row" $north_bottom $north_top \
  north_band "North band" $row_top $north_bottom \
  macro_row "Macro row" $row_bottom $row_top \
  south_band "South band" $south_top $row_bottom \
  south_row "South tile row" $south_bottom $south_top \
  south_strip "South strip" [$die yMin] $south_bottom]

proc region_of {y} {
  global regions die
  foreach {key label low high} $regions {
    if {$y >= $low && ($y < $high || ($y == $high && $high == [$die yMax]))} {
      return $key
    }
  }
  stop "a wire at y = [um $y] um lies outside the die"
}

# Place the cuts between the segments
# Each segment is one tile pitch of the spine, centred on its tile pair, so
# the inner cuts run through the middle of the channels between the tile
# columns. W and E lie half a channel outside the tile block, at the outer
# edges of segments 0 and 3.
set cuts {}
set first_channel [expr {[lindex $north 1 0] - [lindex $north 0 2]}]
set last_channel [expr {[lindex $north 3 0] - [lindex $north 2 2]}]
lappend cuts W [expr {[lindex $north 0 0] - $first_channel / 2.0}]
for {set column 0} {$column < 3} {incr column} {
  set west [lindex $north $column 2]
  set east [lindex $north [expr {$column + 1}] 0]
  lappend cuts "$column|[expr {$column + 1}]" [expr {($west + $east) / 2.0}]
}
lappend cuts E [expr {[lindex $north 3 2] + $last_channel / 2.0}]

# Check that every SRAM lies in one segment
set positions [dict values $cuts]
set per_segment {0 0 0 0}
foreach sram $srams {
  lassign $sram x_low y_low x_high y_high name
  set found -1
  for {set segment 0} {$segment < 4} {incr segment} {
    if {$x_low >= [lindex $positions $segment] && $x_high <= [lindex $positions $segment+1]} {
      set found $segment
    }
  }
  if {$found < 0} {
    stop "SRAM $name, x = [um $x_low] to [um $x_high] um, crosses a cut"
  }
  lset per_segment $found [expr {[lindex $per_segment $found] + 1}]
}
puts "Segments 0 to 3 hold [join $per_segment {, }] SRAMs"
foreach segment {0 1 2 3} {
  if {[lindex $per_segment $segment] == 0} {
    stop "segment $segment holds no SRAM"
  }
}

# Find the middle channel of the north row
set channel_west [lindex $north 1 2]
set channel_east [lindex $north 2 0]
set channel_y [expr {($north_bottom + $north_top) / 2.0}]

# Pick the layers
# The judged layers are the routing layers of the block that run across the
# line: east to west at a cut, north to south in the channel.
set low_level [$block getMinRoutingLayer]
set high_level [$block getMaxRoutingLayer]
if {$low_level <= 0 || $high_level < $low_level} {
  stop "$input has no routing layer range"
}
set across_cut {}
set across_channel {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set level [$layer getRoutingLevel]
  if {$level < $low_level || $level > $high_level} continue
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lappend across_cut [$layer getName]
  } else {
    lappend across_channel [$layer getName]
  }
}
puts "Routing layers [join $across_cut {, }] cross the cuts, [join $across_channel {, }] the channel"

# Choose the routes
# Detailed wires are counted when the database has them, and the global
# route guides otherwise.
set nets {}
set wired 0
set guided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  lappend nets $net
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
  if {[llength [$net getGuides]] > 0} {
    incr guided
  }
}
if {$wired > 0} {
  set source wires
} elseif {$guided > 0} {
  set source guides
} else {
  stop "$input has no routes: none of its [llength $nets] signal and clock nets has wires or guides"
}
puts "Counting the $source of [expr {$source eq "wires" ? $wired : $guided}] of [llength $nets] signal and clock nets"

# Check that every net with two or more pins is routed
set unrouted {}
foreach net $nets {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {$source eq "wires" ? [$net getWire] eq "NULL" : [llength [$net getGuides]] == 0} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  stop "nets with two or more pins but no $source: [llength $unrouted], among them [join [lrange $unrouted 0 4] {, }]"
}

# Move the lines onto the gcell grid
# A guide covers whole gcells, so it is counted at the gcell edge nearest
# each line, where the global router counts its use of the edge.
proc nearest {value grid} {
  set best [lindex $grid 0]
  foreach edge $grid {
    if {abs($edge - $value) < abs($best - $value)} {
      set best $edge
    }
  }
  return $best
}
if {$source eq "guides"} {
  set grid [$block getGCellGrid]
  if {$grid eq "NULL" || [llength [$grid getGridX]] < 2 || [llength [$grid getGridY]] < 2} {
    stop "$input has guides but no gcell grid"
  }
  set edges_x [$grid getGridX]
  set edges_y [$grid getGridY]
  dict for {name x} $cuts {
    dict set cuts $name [nearest $x $edges_x]
  }
  set channel_y [nearest $channel_y $edges_y]
  puts "Gcells are [um [expr {[lindex $edges_x 1] - [lindex $edges_x 0]}]] um wide and [um [expr {[lindex $edges_y 1] - [lindex $edges_y 0]}]] um high"
}

# Count the wires across each line
# A wire crosses a line when its span contains the line strictly. A net is
# counted once for each layer and track on which it crosses. Wires on other
# layers than the judged ones are counted apart.
set wires [dict create]
set others [dict create]
set seen [dict create]

proc count_span {net layer x_low y_low x_high y_high} {
  global cuts channel_west channel_east channel_y across_cut across_channel wires others seen
  set id [$net getId]
  if {$y_low == $y_high && $x_low != $x_high} {
    if {$x_low > $x_high} {
      lassign [list $x_high $x_low] x_low x_high
    }
    dict for {cut x} $cuts {
      if {$x_low < $x && $x < $x_high && ![dict exists $seen "$cut $layer $y_low $id"]} {
        dict set seen "$cut $layer $y_low $id" 1
        if {$layer in $across_cut} {
          dict incr wires "$cut [region_of $y_low] $layer"
        } else {
          dict incr others "$cut $layer"
        }
      }
    }
  } elseif {$x_low == $x_high && $y_low != $y_high} {
    if {$y_low > $y_high} {
      lassign [list $y_high $y_low] y_low y_high
    }
    if {$x_low >= $channel_west && $x_low <= $channel_east
        && $y_low < $channel_y && $channel_y < $y_high
        && ![dict exists $seen "channel $layer $x_low $id"]} {
      dict set seen "channel $layer $x_low $id" 1
      if {$layer in $across_channel} {
        dict incr wires "channel $layer"
      } else {
        dict incr others "channel $layer"
      }
    }
  }
}

# Wires on layers that are not judged at a line
proc report_others {line} {
  global others
  set found {}
  dict for {key count} $others {
    lassign $key name layer
    if {$name eq $line} {
      lappend found "$layer $count"
    }
  }
  if {[llength $found]} {
    puts "  Not judged, on layers that do not run across the line: [join $found {, }]"
  }
}

# Name the wire codes
set opcodes [dict create]
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  dict set opcodes [set ::odb::dbWireDecoder_$name] $name
}

# Decode one net's wires into straight spans
set decoder [odb::dbWireDecoder]
proc read_wire {net} {
  global opcodes decoder
  $decoder begin [$net getWire]
  set previous {}
  while {1} {
    set opcode [$decoder next]
    if {![dict exists $opcodes $opcode]} {
      stop "net [$net getName] has a wire code $opcode that this check does not read"
    }
    switch [dict get $opcodes $opcode] {
      PATH - JUNCTION - SHORT {
        set previous {}
      }
      VWIRE {
        # Virtual wires carry no metal
        set previous {}
        while {[dict get $opcodes [$decoder peek]] in {POINT POINT_EXT}} {
          $decoder next
        }
      }
      POINT - POINT_EXT {
        set point [lrange [$decoder getPoint] 0 1]
        if {$previous ne ""} {
          count_span $net [[$decoder getLayer] getName] {*}$previous {*}$point
        }
        set previous $point
      }
      END_DECODE {
        break
      }
    }
  }
}

# Count each net
set done 0
foreach net $nets {
  if {$source eq "wires"} {
    if {[$net getWire] ne "NULL"} {
      read_wire $net
    }
  } else {
    foreach guide [$net getGuides] {
      if {[$guide getLayer] ne [$guide getViaLayer]} continue
      set box [$guide getBox]
      set layer [[$guide getLayer] getName]
      set x_middle [expr {([$box xMin] + [$box xMax]) / 2}]
      set y_middle [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box dx] > [$box dy]} {
        count_span $net $layer [$box xMin] $y_middle [$box xMax] $y_middle
      } elseif {[$box dy] > [$box dx]} {
        count_span $net $layer $x_middle [$box yMin] $x_middle [$box yMax]
      }
    }
  }
  incr done
  if {$done % 10000 == 0} {
    puts "Counted $done nets"
  }
}

# Collect the shapes that take tracks
# Power straps and rails, the obstructions of the tiles and SRAMs, and
# routing blockages, each as {x0 y0 x1 y1} by layer.
set shapes [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      dict lappend shapes [[$sbox getTechLayer] getName] \
        [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set outline [$inst getBBox]
  set left [$outline xMin]
  set bottom [$outline yMin]
  set right [$outline xMax]
  set top [$outline yMax]
  set orient [$inst getOrient]
  foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    if {[$layer getType] ne "ROUTING"} continue
    set x0 [$obstruction xMin]
    set y0 [$obstruction yMin]
    set x1 [$obstruction xMax]
    set y1 [$obstruction yMax]
    switch $orient {
      R0 {set box [list [expr {$left + $x0}] [expr {$bottom + $y0}] [expr {$left + $x1}] [expr {$bottom + $y1}]]}
      MX {set box [list [expr {$left + $x0}] [expr {$top - $y1}] [expr {$left + $x1}] [expr {$top - $y0}]]}
      MY {set box [list [expr {$right - $x1}] [expr {$bottom + $y0}] [expr {$right - $x0}] [expr {$bottom + $y1}]]}
      R180 {set box [list [expr {$right - $x1}] [expr {$top - $y1}] [expr {$right - $x0}] [expr {$top - $y0}]]}
      default {stop "block [$inst getName] stands in $orient, which this check cannot place"}
    }
    dict lappend shapes [$layer getName] $box
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq "NULL"} continue
  dict lappend shapes [[$box getTechLayer] getName] \
    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Blocked stretches along a line
# Returns the merged open intervals of track positions that the shapes of a
# layer leave unusable where they cross the line. A track is unusable if a
# wire on it would come closer to a shape than the layer's spacing for the
# shape's width.
proc blocked {layer_name axis position} {
  global shapes tech
  if {![dict exists $shapes $layer_name]} {
    return {}
  }
  set layer [$tech findLayer $layer_name]
  set half_width [expr {[$layer getWidth] / 2.0}]
  set intervals {}
  foreach shape [dict get $shapes $layer_name] {
    lassign $shape x0 y0 x1 y1
    if {$axis eq "x" && $x0 <= $position && $position <= $x1} {
      set low $y0
      set high $y1
    } elseif {$axis eq "y" && $y0 <= $position && $position <= $y1} {
      set low $x0
      set high $x1
    } else {
      continue
    }
    set margin [expr {[$layer getSpacing [expr {min($x1 - $x0, $y1 - $y0)}]] + $half_width}]
    lappend intervals [list [expr {$low - $margin}] [expr {$high + $margin}]]
  }
  set merged {}
  foreach interval [lsort -real -index 0 $intervals] {
    lassign $interval low high
    if {[llength $merged] && $low < [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged $interval
    }
  }
  return $merged
}

# Tracks of a layer from low to high, and those of them left free
proc tracks {layer_name axis intervals low high} {
  global block tech
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  if {$grid eq "NULL"} {
    stop "layer $layer_name has no tracks"
  }
  set positions [lsort -integer -unique [expr {$axis eq "x" ? [$grid getGridY] : [$grid getGridX]}]]
  set total 0
  set free 0
  set index 0
  set count [llength $intervals]
  foreach position $positions {
    if {$position < $low || $position >= $high} continue
    incr total
    while {$index < $count && [lindex $intervals $index 1] <= $position} {
      incr index
    }
    if {$index == $count || [lindex $intervals $index 0] >= $position} {
      incr free
    }
  }
  return [list $total $free]
}

# Judge one row and return its share
proc judge {place layer count free} {
  global limit
  if {$count > $limit * $free} {
    fail "$place, $layer: $count wires on $free free tracks"
  }
  if {$free == 0} {
    return "-"
  }
  return [format %.0f%% [expr {100.0 * $count / $free}]]
}

# Group digits by thousands
proc group {value} {
  regsub -all {\d(?=(\d{3})+$)} $value {&,} value
  return $value
}

set row_format "  %-15s %-5s %6s %7s %7s %6s  %s"

# Report each cut
dict for {cut x} $cuts {
  puts "Checking cut $cut at x = [um $x] um"
  puts [format $row_format Region Layer Wires Tracks Free Share Estimate]
  set cut_wires 0
  set cut_tracks 0
  set cut_free 0
  set free_m6 0
  foreach layer $across_cut {
    set blocked_at($layer) [blocked $layer x $x]
  }
  foreach {key label low high} $regions {
    foreach layer $across_cut {
      lassign [tracks $layer x $blocked_at($layer) $low $high] total free
      set count [expr {[dict exists $wires "$cut $key $layer"] ? [dict get $wires "$cut $key $layer"] : 0}]
      if {$total == 0 && $count == 0} continue
      set share [judge "cut $cut, [string tolower $label]" $layer $count $free]
      set estimate ""
      if {$layer eq "M6" && [dict exists $m6_estimate $key]} {
        set estimate "[group [lindex [dict get $m6_estimate $key] 0]] free, [lindex [dict get $m6_estimate $key] 1] usable"
      }
      if {$layer eq "M6"} {
        incr free_m6 $free
      }
      puts [string trimright [format $row_format $label $layer $count $total $free $share $estimate]]
      incr cut_wires $count
      incr cut_tracks $total
      incr cut_free $free
    }
  }
  set share [expr {$cut_free ? [format %.0f%% [expr {100.0 * $cut_wires / $cut_free}]] : "-"}]
  puts [format $row_format Total "" $cut_wires $cut_tracks $cut_free $share \
    "[group [dict get $wires_estimate $cut]] wires"]
  puts "  M6 across the cut: [group $free_m6] free tracks, estimated [group [lindex $m6_total_estimate 0]] free and [group [lindex $m6_total_estimate 1]] usable"
  report_others $cut
}

# Report the middle channel
puts "Checking the middle channel from x = [um $channel_west] to [um $channel_east] um, across y = [um $channel_y] um"
puts [format $row_format "" Layer Wires Tracks Free Share Estimate]
foreach layer $across_channel {
  set intervals [blocked $layer y $channel_y]
  lassign [tracks $layer y $intervals $channel_west [expr {$channel_east + 1}]] total free
  set count [expr {[dict exists $wires "channel $layer"] ? [dict get $wires "channel $layer"] : 0}]
  set share [judge "middle channel" $layer $count $free]
  set estimate [expr {[dict exists $channel_estimate $layer] ? "[dict get $channel_estimate $layer] tracks" : ""}]
  puts [string trimright [format $row_format Channel $layer $count $total $free $share $estimate]]
}
report_others channel

if {$failures} {
  puts "SPINE TRACKS CHECK FAILED: $failures findings"
  exit 1
}
puts "SPINE TRACKS CHECK PASSED"
