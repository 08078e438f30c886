# Tile scan input fan-out
# Proves the false path that the top's functional constraints set on the
# tiles' scan inputs: each scan_in net, through buffers, reaches only SI
# pins of scan flops whose SE pin is on the scan enable tree.

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]

# Nets below a port through buffers and inverters, with their sinks
proc sinks_below {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Nets of the scan enable tree
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  puts "FAIL: no scan_en port"
  exit 1
}
set enable_nets [dict create [[$enable_port getNet] getName] 1]
set queue [list [$enable_port getNet]]
while {[llength $queue]} {
  set queue [lassign $queue current]
  foreach iterm [$current getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          dict set enable_nets [[$out getNet] getName] 1
          lappend queue [$out getNet]
        }
      }
    }
  }
}

# Check every scan input
set failures 0
set ports 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  incr ports
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    puts "FAIL: [$bterm getName] is not connected"
    incr failures
    continue
  }
  set sinks [sinks_below $net]
  if {![llength $sinks]} {
    puts "FAIL: [$bterm getName] reaches no flop"
    incr failures
  }
  foreach sink $sinks {
    set inst [$sink getInst]
    set where "[$bterm getName] -> [$inst getName]/[[$sink getMTerm] getName]"
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]] || [[$sink getMTerm] getName] ne "SI"} {
      puts "FAIL: $where is not a scan input"
      incr failures
      continue
    }
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || ![dict exists $enable_nets [$enable getName]]} {
      puts "FAIL: $where has SE off the scan enable tree"
      incr failures
    }
  }
  puts "[$bterm getName]: [llength $sinks] sink(s)"
}
if {$ports == 0} {
  puts "FAIL: no scan_in port"
  exit 1
}
if {$failures} {
  puts "FAIL: $failures scan input sink(s) outside the scan path"
  exit 1
}
puts "PASS: every scan input reaches only SI pins enabled by scan_en"
