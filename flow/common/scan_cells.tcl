# Scan flops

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
