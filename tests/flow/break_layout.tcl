# Deliberately wrong layouts for the floorplan check

set fault $::env(FAULT)
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

switch $fault {
  pin_on_north_edge {
    # Move the clock pin to the far edge
    set bpin [lindex [[$block findBTerm clk] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set x [$box xMin]
    set height [expr {[$box yMax] - [$box yMin]}]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $height}] [expr {$x + 24}] [$die yMax]
  }
  plain_flop {
    # Put one scan flop back to a plain flop, which also cuts its chain
    foreach inst [$block getInsts] {
      if {[regexp {^SDFH(x[0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} break
    }
    set name [$inst getName]
    set location [$inst getLocation]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set plain [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQN${size}_ASAP7_75t_$vt] $name]
    $plain setLocation {*}$location
    $plain setPlacementStatus PLACED
    dict for {pin net} $nets {
      [$plain findITerm $pin] connect $net
    }
  }
  slvt_cells {
    # Swap every cell that has an SLVT twin to it
    set db [ord::get_db]
    foreach inst [$block getInsts] {
      if {[regsub {_(L|R)$} [[$inst getMaster] getName] _SL twin]} {
        set master [$db findMaster $twin]
        if {$master ne "NULL"} {
          $inst swapMaster $master
        }
      }
    }
  }
  crowded_core {
    # Add loose buffers until the cells fill 75% of the core
    set core [$block getCoreArea]
    set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
    set area 0
    foreach inst [$block getInsts] {
      set cell [$inst getMaster]
      set area [expr {$area + double([$cell getWidth]) * [$cell getHeight]}]
    }
    set size [expr {double([$master getWidth]) * [$master getHeight]}]
    set count [expr {int(ceil((0.75 * [$core dx] * double([$core dy]) - $area) / $size))}]
    for {set index 0} {$index < $count} {incr index} {
      odb::dbInst_create $block $master crowd_$index
    }
  }
  wide_channel {
    # Move the north-east tile 1 um further east
    set inst [$block findInst {g_tile\[3\].u_tile}]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + [$block getDbUnitsPerMicron]}] $y
    $inst setPlacementStatus LOCKED
  }
  pin_on_west_edge {
    # Move the core reset pin from the north edge to the west edge
    set bpin [lindex [[$block findBTerm rst_n] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [expr {[$box xMax] - [$box xMin]}]
    set y [expr {([$die yMin] + [$die yMax]) / 2}]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer [$die xMin] $y [expr {[$die xMin] + 2 * $width}] [expr {$y + $width}]
  }
  clock_over_tile {
    # Move the clock pin along the north edge to above tile 1
    set bpin [lindex [[$block findBTerm clk] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set tile [[$block findInst {g_tile\[1\].u_tile}] getBBox]
    set x [expr {([$tile xMin] + [$tile xMax]) / 2}]
    set y [$box yMin]
    set height [expr {[$box yMax] - $y}]
    set width [expr {[$box xMax] - [$box xMin]}]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer $x $y [expr {$x + $width}] [expr {$y + $height}]
  }
  tall_die {
    # Make the die a quarter taller
    $die set_yhi [expr {[$die yMin] + 5 * [$die dy] / 4}]
    $block setDieArea $die
  }
  default {
    error "unknown fault $fault"
  }
}
write_db $::env(BAD_DB)
