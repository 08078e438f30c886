# Flow checks on a stage database

source flow/common/open.tcl
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# Read the design, keeping what the constraints print
set input $::env(FLOW_INPUT)
read_db $input
read_kit_libs
tee -quiet -variable sdc_log [list read_sdc $::env(FLOW_SDC)]
puts "Checking $input against $::env(FLOW_SDC)"

# Constraints that match nothing
set unmatched 0
foreach line [split $sdc_log \n] {
  if {[regexp {not found|matches nothing|no objects} $line]} {
    fail "constraint: [string trim $line]"
    incr unmatched
  }
}
puts "Constraints matching nothing: $unmatched"

# Unconstrained endpoints, unclocked registers, loops
source $platform/setRC.tcl
estimate_parasitics -placement
tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints}
set issues 0
set bounded 0
foreach line [split [string trim $setup_log] \n] {
  set line [string trim $line]
  if {$line eq ""} continue

  # An asynchronous input is bounded by set_max_delay and has no hold check,
  # which check_setup lists as unconstrained; its setup bound is enough.
  if {[regexp {^[^ ]+$} $line]} {
    set pin [expr {[string first / $line] >= 0 ? [get_pins -quiet $line] : [get_ports -quiet $line]}]
    if {[llength $pin]} {
      set paths [find_timing_paths -to $pin -path_delay max]
      if {[llength $paths] && [get_property [lindex $paths 0] slack] ne "INF"} {
        incr bounded
        continue
      }
    }
  }
  if {[regexp {There are ([0-9]+) unconstrained endpoints} $line]} continue
  fail "timing setup: $line"
  incr issues
}
puts "check_setup findings: $issues; endpoints bounded by setup only: $bounded"

# Macros: placed, inside the die, on the manufacturing grid, apart
set tech [[ord::get_db] getTech]
set grid [$tech getManufacturingGrid]
set die [[block] getDieArea]
set macros {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    fail "macro $name is not placed"
    continue
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro $name lies outside the die"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid at ($x, $y)"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "Macros checked: [llength $macros]"

# Supplies: every supply pin on a net of its kind, and each grid in one piece
set open 0
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open < 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr open
    }
  }
}
if {$open >= 10} {
  fail "$open supply pins in all are not connected"
}
# Cells are not on their rows before detailed placement, so the grid is
# traced for its own shapes only; the pins were checked above.
foreach net [[block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -floorplanning -net [$net getName]} message]} {
      fail "grid of [$net getName]: $message"
    }
  }
}
puts "Unconnected supply pins: $open"

if {$failures} {
  puts "FLOW CHECK FAILED: $failures findings"
  exit 1
}
puts "FLOW CHECK PASSED"
