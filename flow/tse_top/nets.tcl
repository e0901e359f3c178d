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
