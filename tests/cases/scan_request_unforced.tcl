# A spoiled top for the scan check: test mode no longer holds pwr_tx_req, so
# the pin follows the power controller's flops while they shift.
set block [ord::get_db_block]

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { return [$pin getInst] }
  }
  return NULL
}

# inversions between a port and a net through buffers and inverters, or -1
proc inversions_from {net name} {
  set count 0
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      if {[$port getName] eq $name} { return $count }
    }
    set inst [driver_of $net]
    if {$inst eq "NULL"} { return -1 }
    set master [[$inst getMaster] getName]
    if {[string match INV* $master]} {
      incr count
    } elseif {![string match BUF* $master]} {
      return -1
    }
    set net [[$inst findITerm A] getNet]
  }
  return -1
}

set gate [driver_of [[$block findBTerm pwr_tx_req] getNet]]
while {[string match BUF* [[$gate getMaster] getName]]} {
  set gate [driver_of [[$gate findITerm A] getNet]]
}
foreach pin [$gate getITerms] {
  if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
  set inversions [inversions_from [$pin getNet] test_mode]
  if {$inversions < 0} continue

  # the gate input gets the level that test mode off would give it
  set kind [expr {$inversions % 2 ? "HI" : "LO"}]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIE${kind}x1_ASAP7_75t_L] spoil_tie]
  set off_net [odb::dbNet_create $block spoil_test_mode_off]
  [$tie findITerm [string index $kind 0]] connect $off_net
  $gate setDoNotTouch 0
  $pin disconnect
  $pin connect $off_net
  puts "spoiled: [$gate getName] no longer sees test_mode"
}
