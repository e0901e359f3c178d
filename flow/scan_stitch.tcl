# Scan chains stitched by location after global placement. SCAN_CHAINS lists,
# for each clock, how many chains it gets and the scan port index of its first;
# a clock's flops are cut into that many slices from west to east, and each
# slice is walked as a snake from north to south in rows of SCAN_ROW_HEIGHT.
# SCAN_ENDS gives, for a clock, a pattern of the flops that its chains must
# begin and end on.
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set band [expr {$::env(SCAN_ROW_HEIGHT) * $microns}]
set bottom [[$block getCoreArea] yMin]

proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 901 "scan port $name is missing"
  }
  return [$port getNet]
}

proc output_net {pin} {
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set inst [$pin getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $pin connect $net
  }
  return $net
}

# clock domain of every scan flop, traced from the clock port through buffers and gates
proc clock_sinks {clock} {
  set sinks {}
  set nets [list [port_net $clock]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        if {[[$pin getMTerm] getName] eq "CLK"} { lappend sinks $inst }
        continue
      }
      if {[$inst isBlock] || [string match DFF* $master]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
      }
    }
  }
  return $sinks
}

proc by_x {a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}

# The chain's last flop drives its scan output. The RTL ties the port low, so
# the tie cell is found behind any port buffers and replaced by a buffer.
proc drive_scan_out {pin index} {
  set net [port_net "scan_out\[$index\]"]
  while {1} {
    set driver NULL
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} { set driver [$load getInst] }
    }
    if {$driver eq "NULL"} break
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $driver
      break
    }
    if {![string match BUF* $master]} {
      utl::error FLW 902 "scan_out\[$index\] is driven by [$driver getName], not by a tie cell"
    }
    set net [[$driver findITerm A] getNet]
  }
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$index"]
  $buffer setLocation {*}[[$pin getInst] getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [output_net $pin]
  [$buffer findITerm Y] connect $net
}

set total 0
foreach {clock chains first} $::env(SCAN_CHAINS) {
  set flops [lsort -command by_x [clock_sinks $clock]]
  set count [llength $flops]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set slice [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set rows {}
    foreach inst $slice {
      lassign [$inst getLocation] x y
      dict lappend rows [expr {-int(($y - $bottom) / $band)}] [list $x $inst]
    }
    set order {}
    set forward 1
    foreach row [lsort -integer [dict keys $rows]] {
      set cells [lsort -real -index 0 [dict get $rows $row]]
      if {!$forward} { set cells [lreverse $cells] }
      foreach cell $cells { lappend order [lindex $cell 1] }
      set forward [expr {!$forward}]
    }

    # A chain of a clock in SCAN_ENDS begins and ends on flops that match its
    # pattern, so that the registers on its ports share one branch of the tree.
    if {[info exists ::env(SCAN_ENDS)] && [dict exists $::env(SCAN_ENDS) $clock]} {
      set pattern [dict get $::env(SCAN_ENDS) $clock]
      set ends [lsearch -all [lmap inst $order { string match $pattern [string map {\\ {}} [$inst getName]] }] 1]
      if {[llength $ends] < 2} {
        utl::error FLW 904 "scan chain [expr {$first + $chain}] has fewer than two flops that match $pattern"
      }
      set head [lindex $order [lindex $ends 0]]
      set tail [lindex $order [lindex $ends end]]
      set order [lmap inst $order { if {$inst eq $head || $inst eq $tail} continue; set inst }]
      set order [concat [list $head] $order [list $tail]]
    }

    # a chain must not end on the first stage of a synchronizer
    if {[info exists ::env(SCAN_NO_END)] && [llength $order] > 1} {
      set last [lindex $order end]
      foreach pattern $::env(SCAN_NO_END) {
        if {[string match $pattern [$last getName]]} {
          set order [linsert [lrange $order 0 end-1] end-1 $last]
          break
        }
      }
    }

    set port [expr {$first + $chain}]
    set source [port_net "scan_in\[$port\]"]
    foreach inst $order {
      [$inst findITerm SI] connect $source
      set source [output_net [$inst findITerm QN]]
    }
    drive_scan_out [[lindex $order end] findITerm QN] $port
    puts "scan chain $port: $clock, [llength $order] flops"
    incr total [llength $order]
  }
}

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    utl::error FLW 903 "scan flop [$inst getName] is in no chain"
  }
}
global_connect
puts "scan chains: $total flops stitched"
