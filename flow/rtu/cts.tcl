# rtu clock trees

source flow/common/open.tcl
open_stage
source flow/rtu/route_settings.tcl
source flow/rtu/clock.tcl
source flow/rtu/scan_order.tcl

# Turn the scan chains through the tiles
set turned [order_chains_through_tiles]
if {$turned != [llength [bus_bits scan_in]]} {
  error "turned $turned of [llength [bus_bits scan_in]] scan chains through the tiles"
}

# Take the SRAM and tile clock pins off the tree builder
# The builder reads a tile's internal latency as far too long and pads the
# register tree with about 10 ns of delay buffers, and it would clock the
# SRAMs on a macro tree well before the registers. Both are connected again
# once the register trees stand.
set srams {}
set tiles {}
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $sram_masters} {
    set pin [$inst findITerm $sram_clock_pin]
    lappend srams $pin [$pin getNet]
    $pin disconnect
  } elseif {$master in $block_masters} {
    set pin [$inst findITerm $block_clock_pin]
    lappend tiles $pin [$pin getNet]
    $pin disconnect
  }
}

# Build the register trees
# Dummy loads are left out: the builder finds no master for its chosen
# dummy cell (CTS-0118).
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -buf_list $cts_buffers -root_buf $cts_root_buffer {*}$cts_options

# Hang each SRAM on the register tree
# Each SRAM gets a buffer of its own beside its clock pin, driven from a
# net some levels above the nearest leaf buffer (stopping at a clock gate),
# so that it is clocked within the registers' spread.
set count 0
foreach {pin net} $srams {
  lassign [$pin getAvgXY] found x y
  if {!$found} {
    error "[[$pin getInst] getName] has no clock pin shape"
  }
  set best ""
  set best_distance 0
  foreach leaf [leaf_nets $net] {
    lassign [[leaf_driver $leaf] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register tree leaf found for [[$pin getInst] getName]"
  }
  set above $best
  for {set level 0} {$level < $sram_levels_up} {incr level} {
    set input [[leaf_driver $above] findITerm A]
    if {$input eq "NULL"} break
    set above [$input getNet]
  }
  incr count
  set sram_net [odb::dbNet_create [block] sram_clock_$count]
  place_buffer $cts_root_buffer sram_clock_$count $above $sram_net [list $x $y]
  $pin connect $sram_net
}
puts "Hung $count SRAM clock pins on the register tree"

# Buffer the clock port
# The constraints drive the port with a BUFx2, which would otherwise drive
# the roots of the register and tile trees over long wires (a slew of
# 238 ps at the port in a trial).
set port_net [[[block] findBTerm clk] getNet]
set loads [$port_net getITerms]
set root_net [odb::dbNet_create [block] clk_port_buffered]
place_buffer $block_buffer clk_port_buffer $port_net $root_net
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $root_net
}

# Give the tiles a tree of their own
set tile_pins {}
foreach {pin net} $tiles {
  if {[$net getName] ne [$port_net getName]} {
    error "[[$pin getInst] getName] is clocked by [$net getName], not by the clk port"
  }
  lappend tile_pins $pin
}
set tile_root [block_tree $root_net $tile_pins $block_buffer $block_tree_spacing]
puts "Built a tree for [llength $tile_pins] tile clock pins"

# Balance the register trees to the tiles' flops
# A tile's flops see its pin's arrival plus the latency inside it, which
# its view gives. A chain of buffers at the root of the register tree
# delays the top's registers and SRAMs to the same mean, and axi_clk's
# tree is then delayed to the core registers' mean at the crossings.
# Estimate the clock wires as M6 while balancing
# Clocks route on M5 to M7 here. The placement estimate takes the
# hand-built tile tree's nets as signal nets, so both wire models follow
# M6 until the chains stand.
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M6
set_wire_rc -signal -layer M6
estimate_parasitics -placement
set inside [block_latency $block_clock_pin]
set blocks [get_cells -filter "ref_name =~ [join $block_masters |]" *]
set pins [get_pins -of_objects $blocks -filter "name == $block_clock_pin"]
set tile_sinks [expr {[mean_pin_arrival $pins clk] + $inside}]
puts [format "Tile flops: pins %.1f ps + %.1f ps inside = %.1f ps at SS" \
  [expr {$tile_sinks - $inside}] $inside $tile_sinks]
delay_tree clk $root_net [list $tile_root] $tile_sinks $balance_buffer
set core [mean_clock_arrival clk slow]
set axi_net [[[block] findBTerm axi_clk] getNet]
delay_tree axi_clk $axi_net {} $core $balance_buffer
puts [format "Register means: clk %.1f ps, axi_clk %.1f ps at SS" \
  [mean_clock_arrival clk slow] [mean_clock_arrival axi_clk slow]]

# Legalize the trees
source $platform/setRC.tcl
set_wire_rc -clock -layer M6
estimate_parasitics -placement
detailed_placement

# Repair with the trees built
# Reading the constraints again moves the port budgets to the trees'
# mean arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Buffer the scan enable with the rest
# Both modes hold scan_en constant, so repair_design would leave its 4,367
# SE pins on the one port buffer. The case analysis is lifted for this
# repair.
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length $placement_wire_length
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_last_gasp -setup_margin $setup_margin

# Split long wires again
# Timing repair removes buffers that it finds useless, and so joined some
# lanes back into single wires of 250 um or more.
estimate_parasitics -placement
repair_design -max_wire_length $placement_wire_length
repair_timing -setup -skip_last_gasp -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose

# Rename the tree's nets that bear their buffers' names
puts "Renamed [rename_nets_apart] clock nets apart from instances"

save_stage
report_stage
report_clock_tree
