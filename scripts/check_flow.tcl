# A failure that the list of open items names under the sign-off check of
# the same kind is printed as pending and does not fail. CHECK_SPOIL names a
# script that spoils the design after the constraints, to show that the
# check fails.
set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_ARGUMENT)
set routed [info exists ::env(CHECK_SPEF)]
set failures 0

# pending rows: NAME:CHECK or NAME:CHECK:ITEM, with * in NAME and ITEM
# The sign-off takes one list of open items, in tb/ or in signoff/.
set pending {}
set pending_files [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : {tb/pending signoff/pending}}]
foreach pending_file $pending_files {
  if {![file exists $pending_file]} continue
  set stream [open $pending_file]
  foreach line [split [read $stream] "\n"] {
    set key [lindex [split [string trim $line]] 0]
    if {$key eq "" || [string index $key 0] eq "#" || [string first : $key] < 0} continue
    lappend pending [split $key :]
  }
  close $stream
}

proc fail {check item text} {
  global failures pending level
  foreach row $pending {
    lassign $row name listed listed_item
    if {[string match $name $level] && $listed eq $check && ([llength $row] == 2 || [string match $listed_item $item])} {
      puts "PENDING $text ($level:$check:$item)"
      return
    }
  }
  puts "FAIL $text"
  incr failures
}

# libraries, by corner once routed
if {$routed} {
  define_corners slow fast
  foreach library $::env(CHECK_LIBS) {
    read_liberty -corner slow $library
  }
  foreach library $::env(CHECK_FAST_LIBS) {
    read_liberty -corner fast $library
  }
} else {
  foreach library $::env(CHECK_LIBS) {
    read_liberty $library
  }
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# queries that match nothing
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query unchecked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [unchecked_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      fail sdc match "constraints of $::mode: QUERY $args matches nothing"
    }
    return $found
  }]
}
if {$routed} {
  set ::clock_tree_built 1
}
source scripts/port_reference.tcl
read_sdc constraints/$::env(CHECK_DESIGN).$mode.sdc
if {[info exists ::env(CHECK_SPOIL)]} {
  source $::env(CHECK_SPOIL)
}
if {$routed} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(CHECK_SPEF)
  }
  set_propagated_clock [all_clocks]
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
    fail constrained $mode "constraints of $mode: $line"
  } elseif {[regexp {^  (\S+)$} $line -> name] && $gap ne ""} {
    set object [expr {[string first / $name] >= 0 ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
    set bounded [expr {[string match {*unconstrained endpoint*} $gap] || [string match {*missing set_*_delay*} $gap]}]
    set port [$block findBTerm $name]
    if {$bounded && [llength $object] && [get_property $object slack_max] < 1e29} {
      puts "bounded by set_max_delay: $name"
    } elseif {$port ne "NULL" && [$port getIoType] eq "INPUT" && ![llength [[$port getNet] getITerms]]} {
      puts "drives nothing, so ends no path: $name"
    } else {
      fail constrained $mode "constraints of $mode: $gap: $name"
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
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail macros $name "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail macros $name "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail macros $name "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      fail macros $name "macros $name and [$other getName] overlap"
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
    set name "[$inst getName]/[[$pin getMTerm] getName]"
    if {$net eq "NULL"} {
      fail grid $name "supply pin $name is unconnected"
    } elseif {[$net getSigType] ne $kind} {
      fail grid $name "supply pin $name is on [$net getName], a [$net getSigType] net"
    }
    incr supplies
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {![llength [$net getSWires]]} {
    fail grid [$net getName] "supply net [$net getName] has no grid"
  } elseif {[catch {check_power_grid -net [$net getName]} message]} {
    fail grid [$net getName] "supply net [$net getName]: $message"
  }
}
puts "supply pins: $supplies"

if {!$routed} {
  puts "routing, router DRC and slack: not judged, the database is not routed"
} else {
  # unrouted nets
  set wired 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      fail routing opens "net [$net getName] is unrouted"
    } else {
      incr wired
    }
  }
  puts "routed nets: $wired"

  # markers that the router left, in its last report for this database
  set markers 0
  foreach report $::env(CHECK_DRC) {
    set stream [open $report]
    foreach line [split [read $stream] "\n"] {
      if {[regexp {^\s*violation type: (.*)$} $line -> rule]} {
        fail routing "rules/[string trim $rule]" "router DRC: [string trim $rule] in $report"
        incr markers
      }
    }
    close $stream
  }
  puts "router DRC markers: $markers"

  # slack at each corner, with the port budgets from that corner's mean
  # clock arrival
  foreach corner {slow fast} {
    port_delays_from_mean $corner
    foreach {side check} {max setup min hold} {
      set path [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0]
      if {![llength $path]} {
        fail slack $check/$mode/[dict get {slow SS fast FF} $corner] "no $check path of $mode at $corner"
        continue
      }
      set slack [get_property $path slack]
      puts [format "%s slack of %s at %s: %.1f ps" $check $mode $corner $slack]
      if {$slack < 0} {
        fail slack $check/$mode/[dict get {slow SS fast FF} $corner] \
          [format "%s slack of %s at %s is %.1f ps, from %s to %s" $check $mode $corner $slack \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
    }
  }
}

if {$failures} {
  puts "check_flow $level $mode: $failures failures"
  exit 1
}
puts "check_flow $level $mode: pass"
