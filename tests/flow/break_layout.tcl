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
  default {
    error "unknown fault $fault"
  }
}
write_db $::env(BAD_DB)
