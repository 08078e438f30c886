# rtu_tile pins

source flow/common/open.tcl
open_stage

# Sort a bus by bit index rather than as text
proc port_key {name} {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    return [list $base $bit]
  }
  return [list $name -1]
}

proc sort_ports {names} {
  set keyed [lmap name $names {concat [port_key $name] [list $name]}]
  return [lmap entry [lsort -integer -index 1 [lsort -index 0 $keyed]] {lindex $entry 2}]
}

# Collect the ports of each interface in order
set ports [lmap bterm [[block] getBTerms] {$bterm getName}]
set order {}
set groups 0
foreach {group patterns} $pin_groups {
  set members {}
  foreach pattern $patterns {
    set matched [lsearch -all -inline -glob $ports $pattern]
    foreach name $matched {
      if {$name in $order || $name in $members} {
        error "port $name falls in two pin groups"
      }
    }
    lappend members {*}[sort_ports $matched]
  }
  if {![llength $members]} {
    error "pin group $group matches no port"
  }
  if {$groups > 0} {
    lappend order {*}[lrepeat $pin_group_gap ""]
  }
  lappend order {*}$members
  incr groups
}
foreach name $ports {
  if {$name ni $order} {
    error "port $name is in no pin group"
  }
}

# Spread the slots evenly over the M5 tracks of the spine edge
set dbu [[block] getDbUnitsPerMicron]
set die [[block] getDieArea]
set core [[block] getCoreArea]
set layer [[[ord::get_db] getTech] findLayer $pin_layer]
set grid [[block] findTrackGrid $layer]
set tracks {}
foreach x [$grid getGridX] {
  if {$x >= [$core xMin] && $x <= [$core xMax]} {
    lappend tracks $x
  }
}
set slots [llength $order]
if {$slots > [llength $tracks]} {
  error "$slots pin slots need more than the [llength $tracks] $pin_layer tracks of the edge"
}
set width [expr {[$layer getWidth] / double($dbu)}]
set length [expr {4 * [$layer getPitch] / double($dbu)}]
set y [expr {([$die yMin] + $length * $dbu / 2) / double($dbu)}]
if {$pin_edge ne "bottom"} {
  error "pins.tcl places pins on the bottom edge only, not $pin_edge"
}
for {set slot 0} {$slot < $slots} {incr slot} {
  set name [lindex $order $slot]
  if {$name eq ""} continue
  set track [lindex $tracks [expr {($slot * [llength $tracks] + [llength $tracks] / 2) / $slots}]]
  place_pin -pin_name $name -layer $pin_layer -location [list [expr {$track / double($dbu)}] $y] \
    -pin_size [list $width $length] -force_to_die_boundary
}
puts [format "Placed %d pins on %s along the %s edge, %d slots over %d tracks" \
  [llength $ports] $pin_layer $pin_edge $slots [llength $tracks]]

save_stage
report_stage
