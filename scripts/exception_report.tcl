set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_ARGUMENT)
set out $::env(EXCEPTION_OUT)
set failures 0

proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

define_corners slow fast
foreach library $::env(CHECK_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(CHECK_FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(CHECK_ODB)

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

# Path exceptions are held back while the SDC is read, so that no other
# exception hides the paths that one of them selects. They are set after
# the count.
set exceptions {}
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups} {
  rename $command sdc_$command
  proc $command {args} [string map [list COMMAND $command] {
    set frame [info frame -1]
    if {![dict exists $frame file]} {
      error "COMMAND is not called from a line of an SDC file"
    }
    lappend ::exceptions [list COMMAND [file tail [dict get $frame file]]:[dict get $frame line] $args]
  }]
}

set ::clock_tree_built 1
source constraints/$::env(CHECK_DESIGN).$mode.sdc
if {[info exists ::env(CHECK_SPOIL)]} {
  source $::env(CHECK_SPOIL)
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(CHECK_SPEF)
}
set_propagated_clock [all_clocks]

# pin kinds
set kinds {}
foreach pin [concat [all_registers -data_pins] [all_registers -clock_pins] [all_registers -output_pins]] {
  dict set kinds [get_full_name $pin] register
}
foreach cell [get_cells -quiet -filter "is_macro == 1" *] {
  foreach pin [get_pins -of_objects $cell] {
    dict set kinds [get_full_name $pin] [get_property $cell ref_name]
  }
}

proc kind {pin} {
  set name [get_full_name $pin]
  if {[dict exists $::kinds $name]} {
    return [dict get $::kinds $name]
  }
  if {[$pin is_top_level_port]} {
    return port
  }
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    return "clock gate"
  }
  return "other pin"
}

# the clocks of a path's end, or of the cell at a pin where the path has none
proc clocks_at {clock pin} {
  if {$clock ni {NULL {}}} {
    return [get_name $clock]
  }
  if {![$pin is_top_level_port]} {
    foreach input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
      set clocks [get_property $input clocks]
      if {[llength $clocks]} {
        return [join [lsort [lmap clock $clocks { get_name $clock }]] +]
      }
    }
  }
  return unclocked
}

# the path points of an exception and the check that it changes
proc points {command arguments} {
  set points {}
  set side max
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {$word in {-from -to -through}} {
      lappend points $word [lindex $arguments [incr i]]
    } elseif {[regexp {^-(rise|fall)_} $word]} {
      error "$command $word is not counted here"
    } elseif {$word eq "-hold" && "-setup" ni $arguments} {
      set side min
    }
  }
  if {$command eq "set_min_delay"} {
    set side min
  }
  return [list $points $side]
}

# endpoints that each exception's points select
set table [open $out/$mode.tsv w]
foreach exception $exceptions {
  lassign $exception command site arguments
  if {$command eq "set_clock_groups"} {
    fail "$site: clock groups are not counted here"
    continue
  }
  lassign [points $command $arguments] points side
  set endpoints {}
  set pairs {}
  set same_clock 0
  if {[catch {find_timing_paths {*}$points -path_delay $side -corner slow -unconstrained -group_path_count 1000000 \
      -endpoint_path_count 1} ends]} {
    fail "$site: $command: $ends"
    continue
  }
  foreach end $ends {
    set endpoint [get_property $end endpoint]
    if {[dict exists $endpoints [get_full_name $endpoint]]} continue
    dict set endpoints [get_full_name $endpoint] 1
    set startpoint [get_property $end startpoint]
    set launch [clocks_at [get_property $end startpoint_clock] $startpoint]
    set capture [clocks_at [get_property $end endpoint_clock] $endpoint]
    set start_kind [kind $startpoint]
    set end_kind [kind $endpoint]
    dict incr pairs "$launch $start_kind to $capture $end_kind"
    if {$start_kind eq "register" && $end_kind eq "register" && $launch eq $capture} {
      incr same_clock
    }
    puts $table [join [list $site $command [get_full_name $endpoint] $capture $end_kind [get_full_name $startpoint] $launch $start_kind] "\t"]
  }
  puts [format "%-9s %-26s %-14s %-3s %6d endpoints, %d from a register to a register of the same clock" \
    $mode $site $command $side [dict size $endpoints] $same_clock]
  dict for {pair count} $pairs {
    puts [format "  %6d  %s" $count $pair]
  }
  if {![dict size $endpoints]} {
    fail "$site: $command matches no path in $mode"
  }
  if {$same_clock} {
    fail "$site: $command covers $same_clock paths between registers of one clock"
  }
}
close $table

# the exceptions set, then the endpoints that are left untimed
foreach exception $exceptions {
  lassign $exception command site arguments
  sdc_$command {*}$arguments
}
check_setup -verbose -unconstrained_endpoints > $out/$mode.unconstrained.txt
set untimed 0
set stream [open $out/$mode.unconstrained.txt]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^  \S+$} $line]} {
    incr untimed
  }
}
close $stream
puts "$mode: [llength $exceptions] path exceptions, $untimed unconstrained endpoints"
foreach corner {slow fast} {
  puts [format "%s: worst slack at %s %.1f ps setup, %.1f ps hold" $mode $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

if {$failures} {
  puts "exception_report $level $mode: $failures failures"
  exit 1
}
puts "exception_report $level $mode: pass"
