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
