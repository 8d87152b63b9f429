# Which flops take part in scan, and their scan twins

# A flop gets the scan flop of the same edge, drive and threshold voltage. Flops with an asynchronous
# reset have no twin, and the clock switches' flops are kept off the chains by name.
proc scan_twin {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN?x([0-9])_ASAP7_75t_([A-Z]+)$} $master -> edge drive vt]} {
    return ""
  }
  foreach pattern $::scan_excluded {
    if {[string match $pattern [$inst getName]]} {
      return ""
    }
  }
  return SDF${edge}x${drive}_ASAP7_75t_$vt
}
