# rtu clock tree procedures

# Place a new buffer from one net to another and return it. It stands at
# the given location in DBU, or else at the first net's port or driver.
proc place_buffer {master_name name from to {location {}}} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create [block] $master $name]
  set x 0
  set y 0
  set bterms [$from getBTerms]
  if {[llength $location]} {
    lassign $location x y
  } elseif {[llength $bterms]} {
    lassign [[lindex $bterms 0] getFirstPinLocation] found x y
  } else {
    foreach iterm [$from getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
      }
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      $iterm connect $from
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $to
    }
  }
  return $inst
}

# Latency inside a hardened block from its slow view, in ps
# The view's max_clock_tree_path arc on the clock pin gives it, rising.
proc block_latency {clock_pin} {
  foreach lib $::env(FLOW_MACRO_LIBS_SLOW) {
    set file [open $lib]
    set text [read $file]
    close $file
    set pattern [format {pin\("%s"\) \{.*?timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $clock_pin]
    if {[regexp $pattern $text -> value]} {
      return $value
    }
  }
  error "no max_clock_tree_path on $clock_pin in the macros' slow views"
}

# Mean rising arrival of a clock at a list of pins, at the slow corner, in ps
proc mean_pin_arrival {pins clock} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin $pins {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals $clock slow]} {
      error "$clock does not reach [get_full_name $pin] at the slow corner"
    }
    lappend times [sta::time_sta_ui [dict get $arrivals $clock slow]]
  }
  if {![llength $times]} {
    error "no pins to measure"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Delay a clock's register tree until its registers' mean arrival at the
# slow corner comes within half a buffer of a target, with a chain of
# buffers at its root. The loads of the root net other than the given
# instances move behind the chain. Returns the number of buffers.
proc delay_tree {clock root keep target master_name} {
  set start [mean_clock_arrival $clock slow]
  if {$start >= $target} {
    puts [format "%s: registers at %.1f ps, already at or past %.1f ps" $clock $start $target]
    return 0
  }

  # Move the tree behind the chain's end
  set delayed [odb::dbNet_create [block] ${clock}_balanced]
  set keep_names [lmap inst $keep {$inst getName}]
  foreach iterm [$root getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getInst] getName] ni $keep_names} {
      $iterm disconnect
      $iterm connect $delayed
    }
  }

  # Add buffers between the chain's end and the tree
  # The first one can make the tree faster, since it takes the port
  # driver's long wire, so the delay of a buffer is taken from the second,
  # and the rest follow in one batch and then one by one.
  set count 0
  set arrival $start
  set step 0
  while {$arrival + max($step, 0) / 2 < $target} {
    if {$count >= 100} {
      error "$clock: 100 balance buffers reach only $arrival ps of $target ps"
    }
    set batch 1
    if {$count >= 2 && $step > 0} {
      set batch [expr {max(1, int(($target - $arrival) / $step - 0.5))}]
    }
    for {set k 0} {$k < $batch} {incr k} {
      incr count
      if {$count == 1} {
        set from $root
      } else {
        set from [odb::dbNet_create [block] ${clock}_balance_link_$count]
        set output [$last findITerm Y]
        $output disconnect
        $output connect $from
      }
      set last [place_buffer $master_name ${clock}_balance_$count $from $delayed]
    }
    estimate_parasitics -placement
    set previous $arrival
    set arrival [mean_clock_arrival $clock slow]
    set step [expr {($arrival - $previous) / $batch}]
  }
  puts [format "%s: %d balance buffers move the registers from %.1f to %.1f ps (target %.1f ps)" \
    $clock $count $start $arrival $target]
  return $count
}

# Carry a clock from a net to a point, with a buffer at the point and
# repeaters on the way at most a given distance apart (um). Returns the
# net that the last buffer drives.
proc clock_link {from x y master_name name spacing} {
  set dbu [[block] getDbUnitsPerMicron]
  set driver ""
  foreach iterm [$from getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "net [$from getName] has no driving cell"
  }
  lassign [$driver getLocation] x0 y0
  set steps [expr {max(1, int(ceil((abs($x - $x0) + abs($y - $y0)) / double($dbu) / $spacing)))}]
  set net $from
  for {set step 1} {$step <= $steps} {incr step} {
    set suffix [expr {$step == $steps ? "" : "_$step"}]
    set next [odb::dbNet_create [block] $name$suffix]
    set px [expr {$x0 + ($x - $x0) * $step / $steps}]
    set py [expr {$y0 + ($y - $y0) * $step / $steps}]
    place_buffer $master_name $name$suffix $net $next [list $px $py]
    set net $next
  }
  return $net
}

# Clock tree of the hardened blocks
# A root buffer at the clock port drives a trunk buffer at the pins'
# centre. The trunk drives a branch buffer at the centre of each half of
# the pins, west and east, and each branch a leaf buffer beside each pin.
# Every wire from a branch starts at a buffer of its own beside it, and
# repeaters keep every wire under the given spacing. Returns the root.
proc block_tree {port_net pins master_name spacing} {
  set points {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    if {!$found} {
      error "[[$pin getInst] getName] has no clock pin shape"
    }
    lappend points [list $x $y $pin]
  }
  set points [lsort -integer -index 0 $points]
  set half [expr {[llength $points] / 2}]
  set groups [list west [lrange $points 0 [expr {$half - 1}]] east [lrange $points $half end]]

  # Centres of the halves and of all pins
  set centres {}
  set all_x 0
  set all_y 0
  foreach {side group} $groups {
    set sum_x 0
    set sum_y 0
    foreach point $group {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    dict set centres $side [list $x $y]
    incr all_x $x
    incr all_y $y
  }

  # Root, trunk, branches and leaves
  set root_net [odb::dbNet_create [block] block_clock_root]
  set root [place_buffer $master_name block_clock_root $port_net $root_net]
  set trunk_net [clock_link $root_net [expr {$all_x / 2}] [expr {$all_y / 2}] $master_name block_clock_trunk $spacing]

  foreach {side group} $groups {
    lassign [dict get $centres $side] x y
    set branch_net [clock_link $trunk_net $x $y $master_name block_clock_$side $spacing]
    foreach point $group {
      lassign $point px py pin
      set name block_clock_[regsub -all {[^A-Za-z0-9]+} [[$pin getInst] getName] _]

      # Drive each tile's wire from a buffer of its own
      # One branch buffer that drove the wires to four tiles, about 530 um
      # in all, took 247 ps at FF once the global route had laid part of
      # them below M5, against 78 ps on the clock-tree stage's estimate.
      set drive_net [clock_link $branch_net $x $y $master_name ${name}_drive $spacing]
      set leaf_net [clock_link $drive_net $px $py $master_name $name $spacing]
      $pin connect $leaf_net
    }
  }
  return $root
}

# Rename each net that bears an instance's name, and return the count
# Verilog holds nets and instances in one name space, and a net named as
# an instance also loses its parasitics in a SPEF round trip.
proc rename_nets_apart {} {
  set renamed 0
  foreach net [[block] getNets] {
    set name [$net getName]
    if {[[block] findInst $name] eq "NULL"} continue
    set new ${name}_net
    while {[[block] findNet $new] ne "NULL" || [[block] findInst $new] ne "NULL"} {
      append new _
    }
    $net rename $new
    incr renamed
  }
  return $renamed
}
