# Route guides, supply shapes and track pitches of a database, for
# scripts/guide_use.py
#
# Reads GUIDE_DB and writes GUIDE_OUT, one line a shape:
#   grid X|Y origin step count          the global router's gcell grid
#   pitch LAYER pitch direction         each routing layer
#   guide LAYER x0 y0 x1 y1             a signal net's route guide
#   supply LAYER x0 y0 x1 y1            a supply net's wire (no vias)
# Coordinates are in database units.

read_db $::env(GUIDE_DB)
set block [ord::get_db_block]
set out [open $::env(GUIDE_OUT) w]
puts $out "dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]"

set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "$::env(GUIDE_DB) has no gcell grid: it was not globally routed"
}
foreach axis {X Y} {
  set lines [$grid getGrid$axis]
  if {[llength $lines] < 2} {
    error "$::env(GUIDE_DB): gcell grid $axis has [llength $lines] lines"
  }
  set step [expr {[lindex $lines 1] - [lindex $lines 0]}]
  puts $out "grid $axis [lindex $lines 0] $step [llength $lines]"
}

foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts $out "pitch [$layer getName] [$layer getPitch] [$layer getDirection]"
  }
}

set guides 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        puts $out "supply [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $out "guide [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    incr guides
  }
}
close $out
if {$guides == 0} {
  error "$::env(GUIDE_DB) has no route guides"
}
puts "guide_dump: $guides guides written"
