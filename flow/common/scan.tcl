# Scan swap and stitch

source flow/common/scan_cells.tcl

# Replace one flop by its scan twin under the same name.
# swapMaster needs equal pin lists, so the cell is created anew.
proc swap_flop {inst scan_master scan_enable} {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create [block] $scan_master $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  return $scan
}

# The driver of a net, or "" for a net that a port drives
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Remove the tie cell and buffers that drive a constant net, if nothing
# else uses them, and report whether the net was constant.
proc remove_constant_driver {net} {
  set cone {}
  set nets [list $net]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lappend cone $inst
    if {[string match TIE* $master]} break
    if {![string match BUF* $master]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] > 2 || [llength [$net getBTerms]]} {
      return 0
    }
    lappend nets $net
  }
  foreach inst $cone {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
  return 1
}

proc bus_bits {name} {
  set bits {}
  foreach bterm [[block] getBTerms] {
    if {[regexp "^$name\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
      lappend bits [list $index $bterm]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Position of a flop, pin or port along a serpentine of upright strips
proc serpentine_key {x y band} {
  set column [expr {$x / $band}]
  return [list $column [expr {$column % 2 ? -$y : $y}]]
}

# Order flops along the serpentine, so that each chain covers one compact
# region and its links stay short.
proc serpentine {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend keyed [concat [serpentine_key $x $y $band] [list [$inst getName] $inst]]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]]
  return [lmap entry $sorted {lindex $entry 3}]
}

proc distance {inst x y} {
  lassign [$inst getLocation] fx fy
  return [expr {abs($fx - $x) + abs($fy - $y)}]
}

# Stitch every scan flop into as many chains as there are scan_in bits.
# A chain starts at its scan_in port. Whatever that port fed before (a
# hardened block's own chain) is fed from the chain's last flop instead;
# a port that fed nothing gets its chain ended on the matching scan_out.
# Chains invert at every flop, because SI is fed from QN.
proc stitch_chains {band} {
  set inputs [bus_bits scan_in]
  set outputs [bus_bits scan_out]
  set chains [llength $inputs]
  if {$chains == 0 || $chains != [llength $outputs]} {
    error "scan_in and scan_out differ in width ($chains, [llength $outputs])"
  }
  set flops {}
  foreach inst [[block] getInsts] {
    if {[is_scan_flop $inst]} {
      lappend flops $inst
    }
  }
  set order [serpentine $flops $band]
  set count [llength $order]

  # Where each chain must end, and the chains in that order along the serpentine
  set keyed {}
  set ends {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set port [lindex $inputs $chain]
    set head [$port getNet]
    if {$head eq "NULL"} {
      set head [odb::dbNet_create [block] [$port getName]]
      $port connect $head
    }
    set onward [$head getITerms]
    if {[llength $onward]} {
      lassign [[lindex $onward 0] getAvgXY] found x y
    } else {
      lassign [[lindex $outputs $chain] getFirstPinLocation] found x y
    }
    dict set ends $chain [list $head $onward $x $y]
    lappend keyed [concat [serpentine_key $x $y $band] $chain]
  }
  set by_end [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]

  set lengths [lrepeat $chains 0]
  for {set segment 0} {$segment < $chains} {incr segment} {
    set chain [lindex $by_end $segment]
    lassign [dict get $ends $chain] head onward x y

    # Take the segment's flops, turned to end near the chain's end
    set members [lrange $order [expr {$segment * $count / $chains}] [expr {($segment + 1) * $count / $chains - 1}]]
    if {[llength $members] && [distance [lindex $members 0] $x $y] < [distance [lindex $members end] $x $y]} {
      set members [lreverse $members]
    }

    # Link the flops
    set previous $head
    foreach inst $members {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create [block] "[$inst getName]_scan_q"]
        $qn connect $previous
      }
    }

    # Continue into the block's chain, or end on the output port
    if {[llength $onward]} {
      foreach iterm $onward {
        $iterm disconnect
        $iterm connect $previous
      }
    } else {
      set out [lindex $outputs $chain]
      set old [$out getNet]
      $out disconnect
      if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
      }
      $out connect $previous
    }
    lset lengths $chain [llength $members]
  }
  return $lengths
}
