# Scan swap and stitch

# Scan twin of a flop master, or "" for a cell that has none.
# ASAP7's SDFH and SDFL have only QN, like DFFHQN and DFFLQN.
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QN(x[0-9])_ASAP7_75t_(\w+)$} $master_name -> edge size vt]} {
    return SDF${edge}${size}_ASAP7_75t_$vt
  }
  return ""
}

proc is_scan_flop {inst} {
  return [regexp {^SDF[HL]x[0-9]_} [[$inst getMaster] getName]]
}

proc excluded {name} {
  global scan_exclude
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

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

# Order flops along a serpentine of horizontal bands, so that each chain
# covers one compact region and its links stay short.
proc serpentine {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]]
  return [lmap entry $sorted {lindex $entry 3}]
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
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set port [lindex $inputs $chain]
    set head [$port getNet]
    if {$head eq "NULL"} {
      set head [odb::dbNet_create [block] [$port getName]]
      $port connect $head
    }
    set onward [$head getITerms]

    # Link the flops
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set previous $head
    for {set i $first} {$i <= $last} {incr i} {
      set inst [lindex $order $i]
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
    lappend lengths [expr {$last - $first + 1}]
  }
  return $lengths
}
