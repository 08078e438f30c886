# Steps shared by the ECO stages of both levels

# Master of every instance, by name
proc instance_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Place the new and resized cells; every other placed cell stays where it
# is. before: the instance_masters of the database before the change.
proc place_changed {before} {
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
  detailed_placement
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
}

# Fill the rows again with every fill cell in each loaded flavour, as the
# detailed-route stage does, and connect the supplies
proc fill_rows {} {
  global fill_cells vt_tags
  set masters {}
  foreach cell $fill_cells {
    foreach vt $::env(FLOW_VT) {
      lappend masters [regsub {_[A-Z]+$} $cell _[dict get $vt_tags $vt]]
    }
  }
  filler_placement $masters
  check_placement -verbose
  global_connect
}

# Take the wires off every net of a new or resized cell, so that the
# router routes those nets again, and return a line that counts them.
# Fill cells are left out; they were removed before the change.
proc clear_changed_wires {before} {
  set block [ord::get_db_block]
  set changed {}
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
    if {[dict exists $before $name]} {
      if {[dict get $before $name] eq [$master getName]} continue
      incr resized
    } else {
      incr added
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
      }
    }
  }
  set removed 0
  dict for {name master} $before {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
    }
  }
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return "ECO: $added cells added, $resized resized, $removed removed, [dict size $changed] nets to route"
}

# Nets whose pins the detailed router found without an access point
# The router can stop with DRT-1231 on a pin of a net that keeps its old
# wire, when that wire meets the pin inside a router window and none of
# the pin's access points lies in that window; a net without wires is
# routed from its access points. A stage that meets it writes those nets
# to its access file and stops, and its next run, in a new session (the
# router keeps its state within one), takes their wires off as well.
proc access_file {} {
  return $::env(FLOW_REPORTS)/$::env(FLOW_STAGE).access_nets
}

# Take the wires off the nets of the access file, if there is one, and
# return how many there were
proc clear_access_nets {} {
  if {![file exists [access_file]]} {
    return 0
  }
  set block [ord::get_db_block]
  set stream [open [access_file]]
  set names [lsort -unique [split [string trim [read $stream]] \n]]
  close $stream
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "[access_file] names $name, which the database does not hold"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [llength $names]
}

# Route the nets without wires, keeping every other wire. On DRT-1231 the
# nets of the pins that it names go to the access file, and the stage stops.
proc route_changed_nets {drc_report} {
  set block [ord::get_db_block]
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set names {}
  foreach {- pin} [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text] {
    set slash [string last / $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "DRT-1231 names $pin, whose instance the database does not hold"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "DRT-1231 names $pin, which has no net in the database"
    }
    lappend names [[$iterm getNet] getName]
  }
  if {[llength $names] == 0} {
    error "DRT-1231 without a pin name: $message"
  }
  set stream [open [access_file] a]
  puts $stream [join $names \n]
  close $stream
  puts "ECO route: DRT-1231 on the nets [join $names {, }], written to [access_file]"
  error "DRT-1231"
}
