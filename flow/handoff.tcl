set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_OUT)
set supplies [lsort $::env(HANDOFF_SUPPLIES)]

read_db $::env(HANDOFF_ODB)
if {[info exists ::env(HANDOFF_SPOIL)]} {
  source $::env(HANDOFF_SPOIL)
}
set block [ord::get_db_block]

set failures 0
proc fail {message} {
  puts "FAIL $::level: $message"
  incr ::failures
}

# a broken grid can open thousands of pins, so only the first few are named
set pin_failures 0
proc fail_pin {message} {
  if {[incr ::pin_failures] <= 5} {
    fail $message
  }
}

# supply nets and ports
set found {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend found [$net getName]
    if {![$net isSpecial]} {
      fail "supply net [$net getName] is not a special net"
    }
    if {![llength [$net getBTerms]]} {
      fail "supply net [$net getName] has no port"
    }
  }
}
if {[lsort $found] ne $supplies} {
  fail "supply nets are [lsort $found], expected $supplies"
}

# supply pins of every instance
set physical {}
set supply_pins {}
set expected {}
set instances 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  incr instances
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    dict set physical [$master getName] 1
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    dict set supply_pins [$master getName] [$mterm getName] 1
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail_pin "supply pin [$inst getName]/[$mterm getName] is unconnected"
    } elseif {[$net getName] ni $supplies} {
      fail_pin "supply pin [$inst getName]/[$mterm getName] is on [$net getName]"
    } else {
      dict incr expected "[$master getName] [$mterm getName] [$net getName]"
    }
  }
}

if {$pin_failures > 5} {
  fail "[expr {$pin_failures - 5}] more supply pins are open or on other nets"
}

# Physical-only cells stay out of the plain netlist, as in the flow's own
# 6_final.v. The netlist with supply pins keeps them, because LVS needs them.
set plain $out/$level.v
set powered $out/$level.pg.v
write_verilog -remove_cells [dict keys $physical] $plain
write_verilog -include_pwr_gnd $powered

# supply connections as written
set source [open $powered]
set text [read $source]
close $source
set written {}
set written_instances 0
foreach statement [split $text ";"] {
  if {![regexp {^\s*(\S+)\s+(\S+)\s*\((.*)\)\s*$} $statement -> master name connections]} {
    continue
  }
  if {$master in {module input output inout wire assign}} {
    continue
  }
  incr written_instances
  if {![dict exists $supply_pins $master]} {
    continue
  }
  foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $connections] {
    if {[dict exists $supply_pins $master $pin]} {
      dict incr written "$master $pin $net"
    }
  }
}
if {$written_instances != $instances} {
  fail "$powered holds $written_instances instances, the database $instances"
}
set pin_failures 0
foreach key [lsort -unique [concat [dict keys $expected] [dict keys $written]]] {
  set want [expr {[dict exists $expected $key] ? [dict get $expected $key] : 0}]
  set have [expr {[dict exists $written $key] ? [dict get $written $key] : 0}]
  if {$want != $have} {
    lassign $key master pin net
    fail_pin "$powered connects $pin of $master to $net $have times, the database $want times"
  }
}
if {$pin_failures > 5} {
  fail "[expr {$pin_failures - 5}] more supply connections differ from the database"
}
foreach net $supplies {
  if {![regexp "\\minout\\s+$net\\s*;" $text]} {
    fail "$powered has no port $net"
  }
}

# the plain netlist names no supply
set source [open $plain]
set text [read $source]
close $source
foreach net $supplies {
  if {[regexp "\\m$net\\M" $text]} {
    fail "$plain names the supply $net"
  }
}

# pins on each supply, macros apart
foreach net $supplies {
  set cells 0
  set macros {}
  dict for {key count} $written {
    lassign $key master pin supply
    if {$supply ne $net} {
      continue
    }
    if {[[[ord::get_db] findMaster $master] isBlock]} {
      lappend macros "$count $master $pin"
    } else {
      incr cells $count
    }
  }
  puts "$level $net: $cells cell pins[join [lmap macro $macros {string cat ", " $macro}] {}]"
}

if {$failures} {
  puts "FAIL $level: netlists not handed off, problems found: $failures"
  exit 1
}
puts "PASS $level: [file tail $plain] and [file tail $powered], supplies [join $supplies {, }]"
