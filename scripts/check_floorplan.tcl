# Floorplan and scan targets

source flow/common/open.tcl
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# Keep a row of the targets table, and fail the ones that miss
set rows {}
proc measured {name value limit ok} {
  global rows
  lappend rows [list $name $value $limit [expr {$ok ? "pass" : "fail"}]]
  if {!$ok} {
    fail "$name is $value, limit $limit"
  }
}

# Targets of each level
# The tile's outline was fixed at RTL freeze at 58% utilization of the
# placed cells, rounded to whole outline steps, which moves the figure by
# up to half a point. Repair and the clock tree add up to about a fifth of
# the cell area, hence the ceiling of 70% for later stages.
# The top's 2:1 comes from the estimated tile. The spine keeps its height
# as the tile grows, so the ratio follows the tile outline and is held to
# a tenth either way.
set targets {
  rtu_tile {
    outline {129.600 88.560} utilization 0.58 utilization_tolerance 0.005
    utilization_ceiling 0.70
    aspect_ratio 1.5 pin_layer M5 pin_edge bottom top_layer M5 scan_chains 4
    scan_exclude {} slvt_share 0.35
  }
  rtu {
    top_layer M7 scan_chains 16 scan_exclude {*reset_sync.stage1_n*}
    slvt_share 0.35 keep_out 2.0 die_ratio {2.0 0.2} channel 12.0
    pin_sides {
      left {M6 400 {ray_in_* axi_clk axi_rst_n s_axi_* scan_*}}
      top {M7 182 {node_req_* node_rsp_* clk rst_n}}
      right {M6 149 {leaf_* done_* tmax_*}}
    }
    clock_pin clk read_registers {g_node_bank u_read 20.0}
  }
}
set level $::env(FLOW_LEVEL)
set target [dict get $targets $level]
read_db $::env(FLOW_INPUT)
puts "Checking $::env(FLOW_INPUT) and $::env(FLOW_SETTINGS) against the $level targets"

set dbu [[block] getDbUnitsPerMicron]
set die [[block] getDieArea]
set core [[block] getCoreArea]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Settings
if {[dict exists $target outline]} {
  lassign [dict get $target outline] width height
  if {$die_width != $width || $die_height != $height} {
    fail "outline is $die_width x $die_height um, not the frozen $width x $height um"
  }
}
foreach key {pin_layer pin_edge} {
  if {[dict exists $target $key] && [set $key] ne [dict get $target $key]} {
    fail "$key is [set $key], not [dict get $target $key]"
  }
}
set top_layer [dict get $target top_layer]
foreach layers [list $routing_layers $clock_routing_layers] {
  if {[lindex [split $layers -] end] ne $top_layer} {
    fail "routing layers $layers do not end on $top_layer"
  }
}
if {[lsort $scan_exclude] ne [lsort [dict get $target scan_exclude]]} {
  fail "scan_exclude is {$scan_exclude}, not {[dict get $target scan_exclude]}"
}

# Outline and utilization
# Taps, fill and decaps have no signal pin and count neither as cells nor
# in the utilization, which is sized from the netlist alone.
proc physical {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}
set cell_area 0
set cells 0
set slvt 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[physical $master]} continue
  if {![$master isBlock]} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$cell_area / ([$core dx] * double([$core dy]))}]
puts [format "Die %.3f x %.3f um, core utilization %.1f%%, SLVT %.1f%% of %d cells" \
  [um [$die dx]] [um [$die dy]] [expr {100 * $utilization}] [expr {100.0 * $slvt / $cells}] $cells]
if {[dict exists $target aspect_ratio]} {
  set ratio [expr {double([$core dx]) / [$core dy]}]
  set wanted [dict get $target aspect_ratio]
  measured "core aspect ratio" [format %.3f $ratio] "$wanted within 0.03" [expr {abs($ratio - $wanted) <= 0.03}]
}
if {[dict exists $target outline]} {
  set floor [expr {[dict get $target utilization] - [dict get $target utilization_tolerance]}]
  set ceiling [dict get $target utilization_ceiling]
  measured "core utilization" [format %.1f%% [expr {100 * $utilization}]] \
    [format "%.1f%% to %.1f%%" [expr {100 * $floor}] [expr {100 * $ceiling}]] \
    [expr {$utilization >= $floor && $utilization <= $ceiling}]
}
measured "SLVT share" [format %.1f%% [expr {100.0 * $slvt / $cells}]] \
  [format "at most %.0f%%" [expr {100 * [dict get $target slvt_share]}]] \
  [expr {$slvt <= [dict get $target slvt_share] * $cells}]
if {[dict exists $target die_ratio]} {
  lassign [dict get $target die_ratio] wanted tolerance
  set ratio [expr {double([$die dx]) / [$die dy]}]
  measured "die aspect ratio" [format %.3f $ratio] "$wanted within $tolerance" \
    [expr {abs($ratio - $wanted) <= $tolerance}]
}

# Pins: layer, edge and interface order
set tech [[ord::get_db] getTech]
if {[dict exists $target pin_edge]} {
  set edge [dict get $target pin_edge]
  set ranges {}
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ne [dict get $target pin_layer]} {
          fail "pin $name is on $layer"
        }
        switch $edge {
          bottom {set on_edge [expr {[$box yMin] == [$die yMin]}]}
          top {set on_edge [expr {[$box yMax] == [$die yMax]}]}
          left {set on_edge [expr {[$box xMin] == [$die xMin]}]}
          right {set on_edge [expr {[$box xMax] == [$die xMax]}]}
        }
        if {!$on_edge} {
          fail "pin $name is off the $edge edge"
        }
        set x [$box xMin]
      }
    }
    set group ""
    foreach {name_of_group patterns} $pin_groups {
      foreach pattern $patterns {
        if {[string match $pattern $name] && $group eq ""} {
          set group $name_of_group
        }
      }
    }
    if {$group eq ""} {
      fail "pin $name belongs to no pin group"
      continue
    }
    if {[dict exists $ranges $group]} {
      lassign [dict get $ranges $group] low high
      dict set ranges $group [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
    } else {
      dict set ranges $group [list $x $x]
    }
  }
  set previous ""
  set seen {}
  foreach {group patterns} $pin_groups {
    if {![dict exists $ranges $group]} continue
    lappend seen $group
    if {$previous ne "" && [lindex [dict get $ranges $group] 0] <= [lindex [dict get $ranges $previous] 1]} {
      fail "pin group $group is not beyond $previous along the edge"
    }
    set previous $group
  }
  puts "Pin groups in order along the $edge edge: $seen"
}
foreach bterm [[block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} {
        fail "pin [$bterm getName] is above $top_layer"
      }
    }
  }
}

# Macros: tile orientation and keep-outs
set macros {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "rtu_tile"} continue
  set box [$inst getBBox]
  set want [expr {([$box yMin] + [$box yMax]) / 2 > $middle ? "R0" : "MX"}]
  if {[$inst getOrient] ne $want} {
    fail "tile [$inst getName] is [$inst getOrient], not $want"
  }
}

# Channels between neighbouring tiles of a row
set rows_of_tiles {}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "rtu_tile"} continue
  set box [$inst getBBox]
  dict lappend rows_of_tiles [expr {([$box yMin] + [$box yMax]) / 2 > $middle ? "north" : "south"}] \
    [list [$box xMin] [$box xMax] [$inst getName]]
}
dict for {side row} $rows_of_tiles {
  dict set rows_of_tiles $side [lsort -integer -index 0 $row]
}
if {[dict exists $target channel]} {
  set widest ""
  dict for {side row} $rows_of_tiles {
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
      set gap [um [expr {[lindex $east 0] - [lindex $west 1]}]]
      if {$widest eq "" || $gap > [lindex $widest 0]} {
        set widest [list $gap [lindex $west 2] [lindex $east 2]]
      }
      if {$gap > [dict get $target channel]} {
        fail [format "channel of %.3f um between %s and %s" $gap [lindex $west 2] [lindex $east 2]]
      }
    }
  }
  if {$widest eq ""} {
    fail "no two tiles share a row"
  } else {
    lappend rows [list "widest tile channel" [format "%.3f um" [lindex $widest 0]] \
      "at most [dict get $target channel] um" \
      [expr {[lindex $widest 0] <= [dict get $target channel] ? "pass" : "fail"}]]
  }
}

if {[dict exists $target keep_out] && [llength $macros]} {
  set halo [expr {round([dict get $target keep_out] * $dbu)}]
  set intruders 0
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set cell [$inst getBBox]
    foreach macro $macros {
      set box [$macro getBBox]
      if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
          [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
        if {$intruders < 10} {
          fail "cell [$inst getName] lies within the keep-out of [$macro getName]"
        }
        incr intruders
        break
      }
    }
  }
  puts "Cells within macro keep-outs: $intruders"
  lappend rows [list "cells in macro keep-outs" $intruders 0 [expr {$intruders ? "fail" : "pass"}]]
}

# Node-bank read registers beside their banks
# Each instance of a bank's read register must lie within the limit (um)
# of its SRAM's outline.
if {[dict exists $target read_registers]} {
  lassign [dict get $target read_registers] bank_group register limit
  set pattern [format {^%s\\?\[([0-9]+)\\?\]\.%s\.} $bank_group $register]
  set sram_pattern [format {^%s\\?\[([0-9]+)\\?\]\.} $bank_group]
  set bank_boxes {}
  foreach inst $macros {
    if {[regexp $sram_pattern [$inst getName] -> bank]} {
      dict set bank_boxes $bank [$inst getBBox]
    }
  }
  set farthest {}
  set count 0
  foreach inst [[block] getInsts] {
    if {![regexp $pattern [$inst getName] -> bank]} continue
    if {![dict exists $bank_boxes $bank]} {
      fail "[$inst getName] has no bank $bank"
      continue
    }
    incr count
    set box [dict get $bank_boxes $bank]
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    set dx [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}]
    set dy [expr {max(0, [$box yMin] - $y, $y - [$box yMax])}]
    set distance [um [expr {$dx + $dy}]]
    if {![dict exists $farthest $bank] || $distance > [lindex [dict get $farthest $bank] 0]} {
      dict set farthest $bank [list $distance [$inst getName]]
    }
  }
  if {$count == 0 || [dict size $farthest] != [dict size $bank_boxes]} {
    fail "read registers found beside [dict size $farthest] of [dict size $bank_boxes] banks"
  }
  set worst 0
  dict for {bank entry} $farthest {
    lassign $entry distance name
    puts [format "Read register of bank %s: farthest cell %.1f um from its SRAM (%s)" $bank $distance $name]
    set worst [expr {max($worst, $distance)}]
    if {$distance > $limit} {
      fail [format "%s lies %.1f um from its bank's SRAM" $name $distance]
    }
  }
  lappend rows [list "read register cells from their bank" [format "%.1f um at most" $worst] \
    "at most $limit um" [expr {$worst <= $limit && $count ? "pass" : "fail"}]]
}

# Pin sides of the top, and the clock pin above the middle channel
proc edge_of {box} {
  global die
  if {[$box xMin] == [$die xMin]} {
    return left
  } elseif {[$box xMax] == [$die xMax]} {
    return right
  } elseif {[$box yMax] == [$die yMax]} {
    return top
  } elseif {[$box yMin] == [$die yMin]} {
    return bottom
  }
  return inside
}
if {[dict exists $target pin_sides]} {
  set sides [dict get $target pin_sides]
  set counts [dict map {side entry} $sides {set entry 0}]
  set misplaced 0
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set want ""
    dict for {side entry} $sides {
      foreach pattern [lindex $entry 2] {
        if {$want eq "" && [string match $pattern $name]} {
          set want $side
        }
      }
    }
    if {$want eq ""} {
      fail "pin $name belongs to no side"
      incr misplaced
      continue
    }
    set layer [lindex [dict get $sides $want] 0]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set edge [edge_of $box]
        set on [[$box getTechLayer] getName]
        if {$edge ne $want || $on ne $layer} {
          if {$misplaced < 10} {
            set where [expr {$edge eq "inside" ? "inside the die" : "on the $edge edge"}]
            fail "pin $name is $where in $on, not on the $want edge in $layer"
          }
          incr misplaced
        }
      }
    }
    dict incr counts $want
  }
  dict for {side entry} $sides {
    set count [dict get $counts $side]
    set wanted [lindex $entry 1]
    lappend rows [list "pins on the $side edge" $count $wanted [expr {$count == $wanted ? "pass" : "fail"}]]
    if {$count != $wanted} {
      fail "$count pins on the $side edge, not $wanted"
    }
  }
  lappend rows [list "pins off their edge or layer" $misplaced 0 [expr {$misplaced ? "fail" : "pass"}]]
}
if {[dict exists $target clock_pin]} {
  set clock [dict get $target clock_pin]
  set north [expr {[dict exists $rows_of_tiles north] ? [dict get $rows_of_tiles north] : {}}]
  set bterm [[block] findBTerm $clock]
  if {[llength $north] < 2 || $bterm eq "NULL"} {
    fail "no $clock pin, or fewer than two tiles in the north row"
  } else {
    set half [expr {[llength $north] / 2}]
    set low [lindex $north [expr {$half - 1}] 1]
    set high [lindex $north $half 0]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set ok [expr {[edge_of $box] eq "top" && $x > $low && $x < $high}]
    lappend rows [list "$clock pin x on the north edge" [format "%.3f um" [um $x]] \
      [format "%.3f to %.3f um" [um $low] [um $high]] [expr {$ok ? "pass" : "fail"}]]
    if {!$ok} {
      fail "pin $clock is not on the north edge above the middle channel"
    }
  }
}

# Scan: every flop scanned, and chains from scan_in to scan_out
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

# Pins that a net reaches through buffers and inverters, each as {kind object}
proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[sinks [$out getNet]]
        }
      }
    } else {
      lappend found [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list bterm $bterm]
    }
  }
  return $found
}

set plain {}
set scanned {}
set latches {}
foreach inst [[block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^SDF[HL]} $name]} {
    dict set scanned [$inst getName] 0
  } elseif {[regexp {^(DHL|DLL)} $name]} {
    dict set latches [$inst getName] 0
  } elseif {[regexp {^DFF} $name]} {
    lappend plain [$inst getName]
  }
}
foreach name $plain {
  set allowed 0
  foreach pattern [dict get $target scan_exclude] {
    if {[string match $pattern $name]} {
      set allowed 1
    }
  }
  if {!$allowed} {
    fail "flop $name is not a scan flop"
  }
}

set inputs [lsort -dictionary [lmap b [[block] getBTerms] {
  if {[regexp {^scan_in\[} [$b getName]]} {$b getName} else continue
}]]
if {[llength $inputs] != [dict get $target scan_chains]} {
  fail "[llength $inputs] scan_in ports, not [dict get $target scan_chains]"
}
set lengths {}
foreach input $inputs {
  set chain [string range $input 8 end-1]
  set net [[[block] findBTerm $input] getNet]
  set length 0
  set end ""
  while {$net ne "NULL"} {
    set next {}
    foreach found [sinks $net] {
      lassign $found kind sink
      if {$kind eq "bterm"} {
        if {[string match scan_out* [$sink getName]]} {
          lappend next $found
        }
        continue
      }
      set pin [[$sink getMTerm] getName]
      set inst [$sink getInst]
      if {$pin eq "SI" || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])
          || ($pin eq "D" && [dict exists $latches [$inst getName]])} {
        lappend next $found
      }
    }
    if {[llength $next] != 1} {
      fail "chain $chain forks or breaks after $length flops ([llength $next] scan loads)"
      break
    }
    lassign [lindex $next 0] kind sink
    if {$kind eq "bterm"} {
      set end [$sink getName]
      break
    }
    set inst [$sink getInst]
    if {[[$inst getMaster] isBlock]} {
      set out [$inst findITerm [string map {scan_in scan_out} [[$sink getMTerm] getName]]]
      set net [$out getNet]
      continue
    }
    set name [$inst getName]
    if {[dict exists $latches $name]} {
      if {[dict get $latches $name]} {
        fail "latch $name sits in two chains"
        break
      }
      dict set latches $name 1
      set net [[$inst findITerm Q] getNet]
      continue
    }
    if {[dict get $scanned $name]} {
      fail "flop $name sits in two chains"
      break
    }
    dict set scanned $name 1
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    fail "chain $chain ends on '$end', not scan_out\[$chain\]"
  }
  lappend lengths $length
}
set loose [llength [lmap {name seen} $scanned {if {$seen} continue; set name}]]
if {$loose} {
  fail "$loose scan flops are in no chain"
}
foreach {name seen} $latches {
  if {!$seen} {
    fail "latch $name is in no scan chain"
  }
}
puts "Scan flops: [dict size $scanned], lockup latches: [dict size $latches], plain flops: [llength $plain], chains: $lengths"
lappend rows [list "scan chains" [llength $inputs] [dict get $target scan_chains] \
  [expr {[llength $inputs] == [dict get $target scan_chains] ? "pass" : "fail"}]]

puts "Targets of $level"
puts [format "  %-32s %-14s %-22s %s" Target Measured Limit Result]
foreach row $rows {
  puts [format "  %-32s %-14s %-22s %s" {*}$row]
}

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures findings"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
