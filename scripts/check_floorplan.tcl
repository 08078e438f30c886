# Floorplan and scan targets

source flow/common/open.tcl
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# Targets of each level
set targets {
  rtu_tile {
    utilization 0.58 placed_utilization {0.56 0.70} aspect_ratio 1.5
    pin_layer M5 pin_edge bottom top_layer M5 scan_chains 4
    scan_exclude {} slvt_share 0.35
  }
  rtu {
    top_layer M7 scan_chains 16 scan_exclude {*reset_sync.stage1_n*}
    slvt_share 0.35 keep_out 2.0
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
if {[dict exists $target utilization] && $core_utilization != [dict get $target utilization]} {
  fail "core_utilization is $core_utilization, not [dict get $target utilization]"
}
if {[dict exists $target aspect_ratio] && $aspect_ratio != [dict get $target aspect_ratio]} {
  fail "aspect_ratio is $aspect_ratio, not [dict get $target aspect_ratio]"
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
set cell_area 0
set cells 0
set slvt 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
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
  if {abs($ratio - [dict get $target aspect_ratio]) > 0.03} {
    fail [format "core aspect ratio %.3f is not %s" $ratio [dict get $target aspect_ratio]]
  }
}
if {[dict exists $target placed_utilization]} {
  lassign [dict get $target placed_utilization] low high
  if {$utilization < $low || $utilization > $high} {
    fail [format "placed utilization %.1f%% lies outside %.0f%% to %.0f%%" \
      [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
  }
}
if {$slvt > [dict get $target slvt_share] * $cells} {
  fail [format "SLVT cells are %.1f%% of all" [expr {100.0 * $slvt / $cells}]]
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
foreach inst [[block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^SDF[HL]} $name]} {
    dict set scanned [$inst getName] 0
  } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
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
      if {$pin eq "SI" || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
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
puts "Scan flops: [dict size $scanned], plain flops: [llength $plain], chains: $lengths"

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures findings"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
