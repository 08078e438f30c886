# Netlists of a final database, with and without physical cells

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set netlist $::env(HANDOFF_NETLIST)
set physical_netlist $::env(HANDOFF_PHYSICAL_NETLIST)
puts "Writing the netlists of [$block getName] from $::env(FLOW_INPUT)"

# Count the instances of masters with no signal pin: fill, tap and decap
set is_physical {}
set removed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $is_physical $name]} {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    dict set is_physical $name [expr {$signals == 0}]
  }
  if {[dict get $is_physical $name]} {
    dict incr removed $name
  }
}
set physical [dict keys $removed]
if {![llength $physical]} {
  error "handoff_netlist: no fill, tap or decap cell in $::env(FLOW_INPUT)"
}
dict for {name count} $removed {
  puts [format "  %-28s %8d" $name $count]
}

# Write the netlist for LVS, with supply pins and every cell
write_verilog -include_pwr_gnd $physical_netlist

# Write the netlist for simulation and timing
write_verilog -remove_cells $physical $netlist

set total [tcl::mathop::+ {*}[dict values $removed]]
set summary [open $::env(FLOW_REPORTS)/$::env(FLOW_STAGE).summary w]
puts $summary "handoff_netlist: [file tail $physical_netlist] with supply pins, and [file tail $netlist] without $total physical cells of [llength $physical] masters"
close $summary
