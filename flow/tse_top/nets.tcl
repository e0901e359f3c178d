# net walks shared by the top's hooks

proc net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

# the net behind a chain of cells whose masters match pattern, entered at A
proc net_behind {net pattern} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp $pattern [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# the clamp enable: the root, behind buffers, of the input of the clamp that
# drives scan_out[0] which no tile drives
proc clamp_enable {block} {
  set clamp_output [net_driver [net_behind [[$block findBTerm "scan_out\[0\]"] getNet] {^BUF}]]
  if {$clamp_output eq "NULL"} {
    utl::error FLW 71 "scan_out\[0\] has no driving cell"
  }
  set clamp [$clamp_output getInst]
  set enable NULL
  foreach iterm [$clamp getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [net_behind [$iterm getNet] {^BUF}]
    set source [net_driver $net]
    if {$source ne "NULL" && ![[[$source getInst] getMaster] isBlock]} {
      if {$enable ne "NULL"} {
        utl::error FLW 72 "[$clamp getName] has two inputs that no tile drives"
      }
      set enable $net
    }
  }
  if {$enable eq "NULL"} {
    utl::error FLW 73 "no clamp enable found at [$clamp getName]"
  }
  list $enable $clamp
}
