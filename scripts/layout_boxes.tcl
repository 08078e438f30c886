# Instance and pin boxes of a database, for the layout picture

read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(IMAGE_BOXES) w]

proc box_line {kind box} {
  global dbu
  return [format "%s %.3f %.3f %.3f %.3f" $kind \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Outline
puts $out [box_line die [$block getDieArea]]

# Instances by class
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match fakeram* $name]} {
    set kind srams
  } elseif {[$master isBlock]} {
    set kind tiles
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match FILLER* $name] || [string match DECAP* $name]} {
    set kind taps
  } else {
    set kind cells
  }
  puts $out [box_line $kind [$inst getBBox]]
}

# Signal pins
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $out [box_line pins $box]
    }
  }
}
close $out
