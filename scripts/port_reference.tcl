# The sign-off counts port budgets from the mean clock arrival at the
# registers, a time that no derate moves. The constraints reach it through a
# reference register's clock pin, whose clock path the timer derates like any
# other, and whose early and late arrivals differ. So the checks give each of
# those budgets again from the clock edge plus the mean arrival, and time
# every path with the full derates. Source this file before the constraints.

# Every port delay in the order set, so that a later one that replaces a
# budget still does so when they are set again.
set ::port_delays {}
foreach command {set_input_delay set_output_delay} {
  rename $command reference_$command
  proc $command {args} [string map [list COMMAND $command] {
    lappend ::port_delays [list COMMAND $args]
    reference_COMMAND {*}$args
  }]
}

# Mean arrival of a clock at this level's registers at a corner, midway
# between early and late. The tiles' registers of a flat top are left out, as
# the sign-off times the tiles by their views.
proc mean_arrival {clock corner} {
  set found [::clock_arrival::sinks $clock]
  if {$corner eq "" && [dict size $found] == 1} {
    set corner [lindex [dict keys $found] 0]
  }
  if {![dict exists $found $corner]} {
    error "no arrival of $clock at the registers at corner '$corner'"
  }
  set total 0.0
  set count 0
  dict for {pin time} [dict get $found $corner] {
    if {[string match u_tile*/* [get_full_name $pin]]} continue
    set total [expr {$total + $time}]
    incr count
  }
  expr {$total / $count}
}

# the recorded port delays again, those with a reference pin from the clock
# edge plus the mean arrival
proc port_delays_from_mean {{corner ""}} {
  set means {}
  foreach entry $::port_delays {
    lassign $entry command arguments
    if {"-reference_pin" ni $arguments} {
      reference_$command {*}$arguments
      continue
    }
    set clock [lindex $arguments [lsearch -exact $arguments -clock]+1]
    if {![dict exists $means $clock]} {
      dict set means $clock [mean_arrival $clock $corner]
    }
    set mean [dict get $means $clock]
    set words {}
    set value_seen 0
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      set word [lindex $arguments $index]
      if {$word eq "-reference_pin"} {
        incr index
      } elseif {$word eq "-clock"} {
        incr index
        lappend words $word [lindex $arguments $index]
      } elseif {!$value_seen && [string is double -strict $word]} {
        set value_seen 1
        lappend words [expr {$command eq "set_input_delay" ? $word + $mean : $word - $mean}]
      } else {
        lappend words $word
      }
    }
    reference_$command {*}$words
  }
  dict for {clock mean} $means {
    puts [format "port budgets of %s from its mean arrival at %s, %.1f ps" $clock [expr {$corner eq "" ? "this corner" : $corner}] $mean]
  }
  dict size $means
}
