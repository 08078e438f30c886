# rtu scan chains through the tiles

source flow/common/scan.tcl

proc is_repeater {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The one load that a scan link reaches through repeaters, as {pin net}
proc link_load {net} {
  while {1} {
    set loads [input_loads $net]
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 1} {
      error "scan link net [$net getName] has [llength $loads] loads, not one"
    }
    set load [lindex $loads 0]
    if {![is_repeater [$load getInst]]} {
      return [list $load $net]
    }
    set net [[[$load getInst] findITerm Y] getNet]
  }
}

# What drives a scan link through repeaters, as {pin net}, where the net
# is the driver's own; the pin is "" where a port drives the link
proc link_driver {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_repeater [$driver getInst]]} {
      return [list $driver $net]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Remove the repeaters that drive a net with no load, back to a net that
# still has one
proc remove_dangling {net} {
  while {![llength [input_loads $net]] && ![llength [$net getBTerms]]} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_repeater [$driver getInst]]} return
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Turn each chain through a tile so that its scan_in port feeds the tile
# Stitching after global placement runs a chain from the port through the
# top's segment into the tile's scan_in pin. That pin then differs from
# the RTL, where the port feeds the tile, and equivalence takes a tile's
# pins as compare points. Here the port feeds the tile again, the segment
# follows the tile chain's end, and the flop beside the scan_out port
# stays last. Every flop keeps its neighbours inside the segment, so no
# domain changes and no lockup moves. Returns the number of chains turned.
proc order_chains_through_tiles {} {
  set turned 0
  foreach out [bus_bits scan_out] {
    set port_name [$out getName]
    regexp {\[([0-9]+)\]} $port_name -> index
    set in [[block] findBTerm "scan_in\[$index\]"]

    # Find the flop beside each port
    lassign [link_driver [$out getNet]] tail_q
    set tail [$tail_q getInst]
    lassign [link_load [$in getNet]] head_si entry_net
    set head [$head_si getInst]
    if {![is_scan_flop $tail] || ![is_scan_flop $head]} continue

    # Find the tile chain ahead of the tail flop
    set tail_si [$tail findITerm SI]
    set exit_net [$tail_si getNet]
    lassign [link_driver $exit_net] tile_out
    if {$tile_out eq "" || ![[[$tile_out getInst] getMaster] isBlock]} continue
    set tile [$tile_out getInst]

    # Follow the tile's chains back to the pin that the segment feeds
    set pin [$tile findITerm [string map {scan_out scan_in} [[$tile_out getMTerm] getName]]]
    while {1} {
      lassign [link_driver [$pin getNet]] source last_net
      if {$source eq "" || [$source getInst] ne $tile} break
      set pin [$tile findITerm [string map {scan_out scan_in} [[$source getMTerm] getName]]]
    }
    if {$source eq "" || ![is_scan_flop [$source getInst]]} {
      error "[pin_name $pin] is fed neither from the tile nor from a scan flop"
    }
    set last [$source getInst]

    # Check that the segment runs from the head flop to that last flop
    set inst $last
    set steps 0
    while {$inst ne $head} {
      set input [expr {[is_scan_flop $inst] ? "SI" : "D"}]
      lassign [link_driver [[$inst findITerm $input] getNet]] driver
      if {$driver eq "" || [[[$driver getInst] getMaster] isBlock] || [incr steps] > 100000} {
        error "the segment ahead of [pin_name $pin] does not start at [$head getName]"
      }
      set inst [$driver getInst]
    }
    foreach flop [list $head $last $tail] {
      if {[clock_domain $flop] ne [clock_domain $tile]} {
        error "[$flop getName] and [$tile getName] differ in clock domain"
      }
    }

    # Feed the tile from the port, the head flop from the tile chain's end,
    # and the tail flop from the segment's last flop
    set tile_net [$pin getNet]
    $pin disconnect
    remove_dangling $tile_net
    $head_si disconnect
    $pin connect $entry_net
    $tail_si disconnect
    $head_si connect $exit_net
    $tail_si connect $last_net
    puts [format "Chain %s: %s, then %s to %s, then %s" $index [pin_name $pin] \
      [pin_name $tile_out] [$last getName] [$tail getName]]
    incr turned
  }
  return $turned
}
