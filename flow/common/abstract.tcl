# Block abstract: LEF, or the Liberty view of one corner

source flow/common/open.tcl
set view $::env(FLOW_VIEW)

# The constant that drives a net through buffers, or ""
proc constant_of {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    switch -glob [[$driver getMaster] getName] {
      TIELO* {return 0}
      TIEHI* {return 1}
      BUF* {set net [[$driver findITerm A] getNet]}
      default {return ""}
    }
  }
}
set output $::env(FLOW_OUTPUT)

# Index of the brace that closes the first group at or after start
proc group_end {text start} {
  set depth 0
  set length [string length $text]
  for {set index [string first "\{" $text $start]} {$index < $length} {incr index} {
    switch -- [string index $text $index] {
      "\{" {incr depth}
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return $index
        }
      }
    }
  }
  error "unbalanced braces after index $start"
}

if {$view eq "lef"} {
  read_db $::env(FLOW_INPUT)
  write_abstract_lef -bloat_occupied_layers $output
  set line "abstract: LEF of $::env(FLOW_TOP) written"
} else {
  # The constraints leave the clock port undriven for a timing model
  set ::timing_model 1
  if {[info exists ::env(FLOW_SPEF)]} {
    open_stage $view 1
    read_spef $::env(FLOW_SPEF)
  } else {
    open_stage $view
    estimate_parasitics -placement
  }
  write_timing_model -library_name $::env(FLOW_TOP)_$view -cell_name $::env(FLOW_TOP) $output

  # Finish the model
  # It lists the supply nets as plain inputs, while the LEF has them as
  # power pins, so they are dropped. Outputs that the block ties off have
  # no arc, and would leave what they feed unconstrained at the top, so
  # they get their constant as a function.
  set file [open $output]
  set text [read $file]
  close $file
  foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      set pattern [format {\n *pin\("%s"\) \{[^\}]*\}} [$net getName]]
      regsub $pattern $text "" text
    }
  }
  set constants {}
  foreach bterm [[block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    set value [constant_of [$bterm getNet]]
    if {$value eq ""} continue
    set name [$bterm getName]
    set pattern [format {(pin\("%s"\) \{\n( *)direction : output;)} [string map {[ \\[ ] \\]} $name]]
    regsub $pattern $text "\\1\n\\2function : \"$value\";" text
    lappend constants "$name=$value"
  }

  # Limit the input slew where the view times setup and hold
  # The constraints are scalars, taken with the port driver's slew of about
  # 17 ps, while the first cell behind a tile input is a hold delay cell
  # whose delay grows with its input slew (about 10 ps more at 40 ps and
  # 57 ps more at 160 ps at SS). The limit makes the level above buffer
  # its wires to that pin.
  set limited 0
  if {[info exists ::env(FLOW_VIEW_INPUT_TRANSITION)]} {
    set limit $::env(FLOW_VIEW_INPUT_TRANSITION)
    foreach bterm [[block] getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} continue
      set name [string map {[ \\[ ] \\]} [$bterm getName]]
      set start [string first "pin(\"[$bterm getName]\") \{" $text]
      if {$start < 0} continue
      if {[string first "setup_rising" [string range $text $start [group_end $text $start]]] < 0} continue
      set pattern [format {(pin\("%s"\) \{\n( *)direction : input;)} $name]
      if {[regsub $pattern $text "\\1\n\\2max_transition : $limit;" text]} {
        incr limited
      }
    }
  }

  set file [open $output w]
  puts -nonewline $file $text
  close $file
  puts "Tied outputs: $constants"
  puts "Inputs with a slew limit: $limited"
  set line "abstract: $view Liberty of $::env(FLOW_TOP) written"
}

set summary [open $::env(FLOW_REPORTS)/$::env(FLOW_STAGE).summary w]
puts $summary $line
close $summary
