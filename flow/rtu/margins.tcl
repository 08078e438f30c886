# rtu repair margins on paths into the tiles
#
# A tile's timing view holds its internal clock latency (245.1 ps mean at
# SS) inside its setup and hold arcs, which the constraints' 5% derates do
# not touch. Flat across the hierarchy the same latency is derated, so the
# crossbar paths into the tiles read -12.8 ps at SS on the last routed top
# (make check-flat) where the top with the tile views read +0.3 ps. The
# repairs see the derate's share as extra uncertainty on the tiles' clock
# pins, set with "tile_margins 1" and taken off again with "tile_margins 0"
# before anything is reported; sign-off's constraints stay as they are.
# The share is 5% of the tile's latency: 12.3 ps at SS, about 8 ps at FF.
# Hold is a target at SS as well as at FF, and the margins apply at every
# corner, so both are sized on the SS share.
set tile_setup_margin 13
set tile_hold_margin 13

# The constraints' uncertainties, in ps
set clock_setup_uncertainty 30
set clock_hold_uncertainty 8

proc tile_clock_pins {} {
  global block_masters block_clock_pin
  set tiles [get_cells -filter "ref_name == [lindex $block_masters 0]" *]
  return [get_pins -of_objects $tiles -filter "name == $block_clock_pin"]
}

proc tile_margins {on} {
  global tile_setup_margin tile_hold_margin clock_setup_uncertainty clock_hold_uncertainty
  if {$on} {
    set_clock_uncertainty -setup [expr {$clock_setup_uncertainty + $tile_setup_margin}] [tile_clock_pins]
    set_clock_uncertainty -hold [expr {$clock_hold_uncertainty + $tile_hold_margin}] [tile_clock_pins]
  } else {
    unset_clock_uncertainty -setup -hold [tile_clock_pins]
  }
}
