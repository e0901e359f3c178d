# Holds a placed level, in one mode, to what CI requires of the flow: every
# endpoint constrained, every constraint matching something, legal macros,
# connected supplies and, once routed, no unrouted net. CHECK_SPOIL names a
# script that spoils the design after the constraints, to show that it fails.
set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_ARGUMENT)
set failures 0

proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# queries that match nothing
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query unchecked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [unchecked_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      fail "constraints of $::mode: QUERY $args matches nothing"
    }
    return $found
  }]
}
read_sdc constraints/$level.$mode.sdc
if {[info exists ::env(CHECK_SPOIL)]} {
  source $::env(CHECK_SPOIL)
}

# unconstrained endpoints and other gaps; an endpoint or port that only a
# set_max_delay bounds, as the asynchronous ones are, has a slack and passes
set report [file join [file dirname $::env(CHECK_ODB)] check_setup.$mode.txt]
check_setup -verbose > $report
set stream [open $report]
set gap ""
foreach line [split [read $stream] "\n"] {
  if {[regexp {^Warning: There (?:is|are) [0-9]+ (.*)\.$} $line -> gap]} continue
  if {[string match Error* $line]} {
    fail "constraints of $mode: $line"
  } elseif {[regexp {^  (\S+)$} $line -> name] && $gap ne ""} {
    set object [expr {[string first / $name] >= 0 ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
    set bounded [expr {[string match {*unconstrained endpoint*} $gap] || [string match {*missing set_*_delay*} $gap]}]
    if {$bounded && [llength $object] && [get_property $object slack_max] < 1e29} {
      puts "bounded by set_max_delay: $name"
    } else {
      fail "constraints of $mode: $gap: $name"
    }
  } elseif {![regexp {^\s} $line]} {
    set gap ""
  }
}
close $stream

# macros inside the core, placed, on the manufacturing grid, apart from each other
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      fail "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
puts "macros: [llength $macros]"

# every supply pin on a supply net of its kind
set supplies 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set kind [[$pin getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$pin getNet]
    if {$net eq "NULL"} {
      fail "supply pin [$inst getName]/[[$pin getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $kind} {
      fail "supply pin [$inst getName]/[[$pin getMTerm] getName] is on [$net getName], a [$net getSigType] net"
    }
    incr supplies
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {![llength [$net getSWires]]} {
    fail "supply net [$net getName] has no grid"
  } elseif {[catch {check_power_grid -net [$net getName]} message]} {
    fail "supply net [$net getName]: $message"
  }
}
puts "supply pins: $supplies"

# unrouted nets, once the design has any signal wire
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { incr routed }
}
if {$routed} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      fail "net [$net getName] is unrouted"
    }
  }
} else {
  puts "unrouted nets: not judged, no signal net is routed yet"
}

if {$failures} {
  puts "check_flow $level $mode: $failures failures"
  exit 1
}
puts "check_flow $level $mode: pass"
