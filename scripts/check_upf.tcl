set level $::env(CHECK_LEVEL)
set upf $::env(CHECK_UPF)
set partition [expr {[info exists ::env(CHECK_PARTITION)] ? $::env(CHECK_PARTITION) : ""}]
set failures 0

proc fail {text} {
  global failures level
  puts "FAIL $level: $text"
  incr failures
}

proc plural {number noun} {
  return [expr {$number == 1 ? "$number $noun" : "$number ${noun}s"}]
}

proc some {names} {
  set shown [lrange $names 0 4]
  if {[llength $names] > 5} {
    lappend shown "[expr {[llength $names] - 5}] more"
  }
  return [join $shown ", "]
}

foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

if {![file readable $upf]} {
  fail "no UPF file $upf"
  exit 1
}

# cells and wires of the level's top module in the elaborated RTL
set rtl_file [expr {[info exists ::env(CHECK_RTL_NAMES)] ? $::env(CHECK_RTL_NAMES) : ""}]
set rtl_names {}
if {$rtl_file eq "" || ![file readable $rtl_file]} {
  fail "no list of the names in the RTL of $level ($rtl_file)"
} else {
  set stream [open $rtl_file]
  foreach name [split [read $stream] "\n"] {
    if {$name ne ""} {
      dict set rtl_names $name 1
    }
  }
  close $stream
  if {[dict size $rtl_names] == 0} {
    fail "the list of the names in the RTL of $level is empty ($rtl_file)"
  }
}

# the layout tool's reading
set messages ""
if {[catch {with_output_to_variable messages {read_upf -file $upf}} error]} {
  fail "read_upf refuses $upf: $error"
}
foreach line [split $messages "\n"] {
  if {[regexp {\[(ERROR|WARNING) } $line]} {
    fail "read_upf: $line"
  }
}

# design objects

proc find_pins {name} {
  global block
  if {![regexp {^(.+)/([^/]+)$} $name -> inst_name pin_name]} {
    return {}
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    return {}
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [[$iterm getMTerm] getName]
    if {$mterm eq $pin_name || [string match "$pin_name\\\[*\\\]" $mterm]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc object_kind {name} {
  global block
  if {$name eq "."} {
    return scope
  }
  if {[$block findInst $name] ne "NULL"} {
    return instance
  }
  if {[$block findBTerm $name] ne "NULL"} {
    return port
  }
  if {[$block findNet $name] ne "NULL"} {
    return net
  }
  if {[llength [find_pins $name]] > 0} {
    return pin
  }
  return ""
}

proc signal_net {name} {
  global block
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    return $net
  }
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    return [$bterm getNet]
  }
  set pins [find_pins $name]
  if {[llength $pins] == 1} {
    return [[lindex $pins 0] getNet]
  }
  return NULL
}

# A design object that the file names must be a cell or wire of the RTL's
# top module, so that the file follows no name that synthesis made up. A
# pin counts by its instance and a bus bit by its bus.
set foreign {}
proc from_rtl {name kind owner} {
  if {$name eq "."} {
    return
  }
  set base [lindex [split $name /] 0]
  regsub {\[[0-9]+\]$} $base {} bus
  if {![dict exists $::rtl_names $base] && ![dict exists $::rtl_names $bus]} {
    dict lappend ::foreign $name $kind $owner
  }
}

proc net_name {net} {
  if {$net eq "NULL"} {
    return "no net"
  }
  return [$net getName]
}

# cell functions from Liberty: buffer, inverter, and, or or other
proc cell_kind {master} {
  global kinds
  if {[info exists kinds($master)]} {
    return $kinds($master)
  }
  set kind other
  set cell [lindex [get_lib_cells -quiet */$master] 0]
  if {$cell ne ""} {
    set inputs {}
    set functions {}
    foreach pin [get_lib_pins -of_objects $cell] {
      switch [get_property $pin direction] {
        input {lappend inputs [get_name $pin]}
        output {lappend functions [string map {" " "" ( "" ) ""} [get_property $pin function]]}
      }
    }
    if {[llength $functions] == 1} {
      set function [lindex $functions 0]
      lassign $inputs a b
      if {[llength $inputs] == 1 && $function eq $a} {
        set kind buffer
      } elseif {[llength $inputs] == 1 && $function eq "!$a"} {
        set kind inverter
      } elseif {[llength $inputs] == 2 && $function in [list "$a*$b" "$b*$a"]} {
        set kind and
      } elseif {[llength $inputs] == 2 && $function in [list "$a+$b" "$b+$a"]} {
        set kind or
      }
    }
  }
  set kinds($master) $kind
  return $kind
}

proc kind_of {inst} {
  return [cell_kind [[$inst getMaster] getName]]
}

proc signal_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc supply_net_of {inst type} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq $type} {
      return [net_name [$iterm getNet]]
    }
  }
  return "no pin"
}

# Nets that the isolation signal holds at a fixed value while isolation is
# on, found forward through every gate whose input alone decides its output.
# Synthesis merges other terms into the clamps' enable (the DAC register's
# clear), so the enable can be such a gate's output rather than a buffered
# copy of the signal. Each net also tells whether it is reached through
# buffers and inverters alone.
proc function_value {function values} {
  set expression [regsub -all {[A-Za-z_][A-Za-z_0-9]*} $function {[dict get $values &]}]
  set expression [string map {* && + ||} $expression]
  return [expr [subst $expression]]
}

proc forced_outputs {master pin value} {
  global forcing
  set key "$master $pin $value"
  if {[info exists forcing($key)]} {
    return $forcing($key)
  }
  set forcing($key) {}
  set cell [lindex [get_lib_cells -quiet */$master] 0]
  if {$cell eq ""} {
    return {}
  }
  set inputs {}
  set outputs {}
  foreach lib_pin [get_lib_pins -of_objects $cell] {
    switch [get_property $lib_pin direction] {
      input {lappend inputs [get_name $lib_pin]}
      output {lappend outputs [get_name $lib_pin] [string map {" " ""} [get_property $lib_pin function]]}
    }
  }
  if {$pin ni $inputs} {
    return {}
  }
  set others [lsearch -all -inline -exact -not $inputs $pin]
  foreach {output function} $outputs {
    # a flop's output names its state, not an input
    set state 0
    foreach name [regexp -all -inline {[A-Za-z_][A-Za-z_0-9]*} $function] {
      set state [expr {$state || $name ni $inputs}]
    }
    if {$function eq "" || $state} {
      continue
    }
    set results {}
    for {set pattern 0} {$pattern < (1 << [llength $others])} {incr pattern} {
      set values [dict create $pin $value]
      set bit 0
      foreach other $others {
        dict set values $other [expr {($pattern >> $bit) & 1}]
        incr bit
      }
      lappend results [expr {[function_value $function $values] ? 1 : 0}]
    }
    set results [lsort -unique $results]
    if {[llength $results] == 1} {
      lappend forcing($key) $output [lindex $results 0]
    }
  }
  return $forcing($key)
}

proc forced_nets {net value} {
  set forced [dict create [$net getName] [list $value 1]]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    lassign [dict get $forced [$net getName]] value plain
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set direct [expr {$plain && [kind_of $inst] in {buffer inverter}}]
      foreach {output result} [forced_outputs [[$inst getMaster] getName] [[$iterm getMTerm] getName] $value] {
        set next [[$inst findITerm $output] getNet]
        if {$next eq "NULL" || [dict exists $forced [$next getName]]} {
          continue
        }
        dict set forced [$next getName] [list $result $direct]
        lappend queue $next
      }
    }
  }
  return $forced
}

# UPF reading
# The file runs in an interpreter that knows only the UPF commands below and
# plain Tcl, so that a command or option outside this list fails.

# command, its options, its flags and the options that may come again
set options {
  upf_version {{} {} {}}
  create_supply_port {{-direction} {} {}}
  create_supply_net {{} {} {}}
  connect_supply_net {{-ports} {} {}}
  create_supply_set {{-function} {} {-function}}
  create_power_domain {{-elements -supply} {} {-supply}}
  add_port_state {{-state} {} {-state}}
  create_pst {{-supplies} {} {}}
  add_pst_state {{-pst -state} {} {}}
  set_isolation {{-domain -elements -applies_to -clamp_value -isolation_signal -isolation_sense -location -isolation_supply_set} {} {}}
  use_interface_cell {{-domain -strategy -lib_cells} {} {}}
  set_retention {{-domain -elements} {-no_retention} {}}
  set_level_shifter {{-domain -elements -applies_to} {-no_shift} {}}
}

set supply_ports {}
set supply_nets {}
set supply_sets {}
set domains {}
set port_states {}
set tables {}
set table_rows {}
set isolations {}
set interface_cells {}
set retentions {}
set shifters {}

proc upf_command {command args} {
  global options
  lassign [dict get $options $command] keys flags repeated
  set given {}
  set names {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    if {$word in $flags} {
      dict set given $word 1
    } elseif {$word in $keys} {
      incr i
      if {$i >= [llength $args]} {
        error "$command: $word has no value"
      }
      if {$word in $repeated} {
        dict lappend given $word [lindex $args $i]
      } elseif {[dict exists $given $word]} {
        error "$command: $word is given twice"
      } else {
        dict set given $word [lindex $args $i]
      }
    } elseif {[string match -* $word]} {
      error "$command: option $word is not understood"
    } else {
      lappend names $word
    }
  }
  if {$command eq "upf_version"} {
    return
  }
  if {[llength $names] != 1} {
    error "$command takes one name, not '[join $names]'"
  }
  read_$command [lindex $names 0] $given
}

proc need {given key command name} {
  if {![dict exists $given $key]} {
    error "$command $name: $key is missing"
  }
  return [dict get $given $key]
}

proc known_domain {domain command name} {
  if {![dict exists $::domains $domain]} {
    fail "$command $name: power domain $domain is not declared"
    return 0
  }
  return 1
}

proc read_create_supply_port {name given} {
  global block level
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getSigType] ni {POWER GROUND}} {
    fail "supply port $name is not a supply port of $level"
  }
  dict set ::supply_ports $name {}
}

proc read_create_supply_net {name given} {
  global block level
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
    fail "supply net $name is not a supply net of $level"
  }
  lappend ::supply_nets $name
}

proc read_connect_supply_net {name given} {
  global block
  if {$name ni $::supply_nets} {
    fail "connect_supply_net: supply net $name is not declared"
  }
  foreach port [need $given -ports connect_supply_net $name] {
    if {[dict exists $::supply_ports $port] && [$block findBTerm $port] ne "NULL"} {
      set net [[$block findBTerm $port] getNet]
    } elseif {[llength [find_pins $port]] == 1} {
      set net [[lindex [find_pins $port] 0] getNet]
      from_rtl $port port $name
    } else {
      fail "connect_supply_net $name: port $port does not exist"
      continue
    }
    if {[net_name $net] ne $name} {
      fail "connect_supply_net $name: port $port is on [net_name $net] in the design"
    }
  }
}

proc read_create_supply_set {name given} {
  set set {}
  foreach function [need $given -function create_supply_set $name] {
    lassign $function role net
    if {$role ni {power ground}} {
      fail "create_supply_set $name: function $role is not power or ground"
    }
    if {$net ni $::supply_nets} {
      fail "create_supply_set $name: supply net $net is not declared"
    }
    dict set set $role $net
  }
  dict set ::supply_sets $name $set
}

proc read_create_power_domain {name given} {
  global block
  set elements [need $given -elements create_power_domain $name]
  foreach element $elements {
    if {$element ne "." && [$block findInst $element] eq "NULL"} {
      fail "create_power_domain $name: instance $element does not exist"
    }
    from_rtl $element element $name
    dict for {domain record} $::domains {
      if {$element in [dict get $record elements]} {
        fail "create_power_domain $name: $element is already in $domain"
      }
    }
  }
  set supply ""
  foreach handle [need $given -supply create_power_domain $name] {
    lassign $handle role set
    if {$role ne "primary" || ![dict exists $::supply_sets $set]} {
      fail "create_power_domain $name: supply $handle is not a primary supply set"
    } else {
      set supply $set
    }
  }
  dict set ::domains $name [dict create elements $elements supply $supply]
}

proc read_add_port_state {name given} {
  if {![dict exists $::supply_ports $name]} {
    fail "add_port_state: supply port $name is not declared"
  }
  foreach state [need $given -state add_port_state $name] {
    set voltages [lassign $state state_name]
    if {$voltages ne "off" && ([llength $voltages] ni {1 2 3} || [catch {lsort -real $voltages} sorted] || $sorted ne $voltages)} {
      fail "add_port_state $name: state $state_name is neither off nor one to three rising voltages"
    }
    dict set ::port_states $name $state_name $voltages
  }
}

proc read_create_pst {name given} {
  set supplies [need $given -supplies create_pst $name]
  foreach supply $supplies {
    if {![dict exists $::supply_ports $supply]} {
      fail "create_pst $name: supply port $supply is not declared"
    }
  }
  dict set ::tables $name $supplies
}

proc read_add_pst_state {name given} {
  set table [need $given -pst add_pst_state $name]
  set states [need $given -state add_pst_state $name]
  if {![dict exists $::tables $table]} {
    fail "add_pst_state $name: table $table is not declared"
    return
  }
  set supplies [dict get $::tables $table]
  if {[llength $states] != [llength $supplies]} {
    fail "add_pst_state $name: [llength $states] states for [llength $supplies] supplies"
    return
  }
  foreach supply $supplies state $states {
    if {![dict exists $::port_states $supply $state]} {
      fail "add_pst_state $name: $supply has no state $state"
    }
  }
  dict set ::table_rows $name $states
}

proc read_set_isolation {name given} {
  set domain [need $given -domain set_isolation $name]
  known_domain $domain set_isolation $name
  set values {-clamp_value {0 1} -isolation_sense {high low} -location {self parent fanout other} -applies_to {inputs outputs both}}
  dict for {key allowed} $values {
    if {[dict exists $given $key] && [dict get $given $key] ni $allowed} {
      fail "set_isolation $name: $key [dict get $given $key] is not one of $allowed"
    }
  }
  set signal [need $given -isolation_signal set_isolation $name]
  if {[signal_net $signal] eq "NULL"} {
    fail "set_isolation $name: isolation signal $signal does not exist"
  }
  from_rtl $signal "isolation signal" $name
  if {[dict exists $given -isolation_supply_set] && ![dict exists $::supply_sets [dict get $given -isolation_supply_set]]} {
    fail "set_isolation $name: supply set [dict get $given -isolation_supply_set] is not declared"
  }
  if {[dict exists $given -elements]} {
    foreach element [dict get $given -elements] {
      if {[object_kind $element] eq ""} {
        fail "set_isolation $name: element $element does not exist"
      }
      from_rtl $element element $name
    }
  }
  dict set ::isolations $name $given
}

proc read_use_interface_cell {name given} {
  set domain [need $given -domain use_interface_cell $name]
  known_domain $domain use_interface_cell $name
  set cells [need $given -lib_cells use_interface_cell $name]
  foreach cell $cells {
    if {[[ord::get_db] findMaster $cell] eq "NULL"} {
      fail "use_interface_cell $name: cell $cell does not exist"
    }
  }
  foreach strategy [need $given -strategy use_interface_cell $name] {
    if {![dict exists $::isolations $strategy] || [dict get $::isolations $strategy -domain] ne $domain} {
      fail "use_interface_cell $name: $domain has no isolation strategy $strategy"
    }
    dict lappend ::interface_cells $strategy {*}$cells
  }
}

proc read_strategy {command name given} {
  known_domain [need $given -domain $command $name] $command $name
  if {[dict exists $given -elements]} {
    foreach element [dict get $given -elements] {
      if {[object_kind $element] eq ""} {
        fail "$command $name: element $element does not exist"
      }
      from_rtl $element element $name
    }
  }
}

proc read_set_retention {name given} {
  read_strategy set_retention $name $given
  need $given -no_retention set_retention $name
  dict set ::retentions $name $given
}

proc read_set_level_shifter {name given} {
  read_strategy set_level_shifter $name $given
  need $given -no_shift set_level_shifter $name
  dict set ::shifters $name $given
}

interp create -safe reader
set plain_tcl {set foreach for if incr expr list lappend lindex llength lrange string format concat join}
foreach command [reader eval {info commands}] {
  if {$command ni $plain_tcl} {
    reader hide $command
  }
}
foreach command [dict keys $options] {
  reader alias $command upf_command $command
}

set stream [open $upf]
set text [read $stream]
close $stream
set chunk ""
set line_number 0
set first_line 0
foreach line [split $text "\n"] {
  incr line_number
  if {$chunk eq ""} {
    set first_line $line_number
  }
  append chunk $line "\n"
  if {![info complete $chunk]} {
    continue
  }
  if {[catch {reader eval $chunk} error]} {
    fail "$upf line $first_line: $error"
  }
  set chunk ""
}
if {[string trim $chunk] ne ""} {
  fail "$upf line $first_line: unparsed to the end of the file"
}
if {[dict size $rtl_names] > 0} {
  dict for {name uses} $foreign {
    set owners {}
    foreach {kind owner} $uses {
      dict lappend owners $kind $owner
    }
    set uses [lmap {kind names} $owners { string cat "$kind of " [some $names] }]
    fail "$name is no cell or wire of the RTL of $level ([join $uses {; }])"
  }
}

# read_upf against this reading
set held {}
foreach domain [$block getPowerDomains] {
  lappend held "domain [$domain getName] [$domain getElements]"
}
foreach isolation [$block getIsolations] {
  lappend held "isolation [$isolation getName] [[$isolation getPowerDomain] getName] [$isolation getIsolationSignal]\
    [$isolation getIsolationSense] [$isolation getClampValue] [$isolation getLocation] [$isolation getAppliesTo]"
}
set read {}
dict for {name record} $domains {
  lappend read "domain $name [dict get $record elements]"
}
dict for {name given} $isolations {
  set given [dict merge {-isolation_sense high -clamp_value 0 -location self -applies_to both} $given]
  lappend read "isolation $name [dict get $given -domain] [dict get $given -isolation_signal] [dict get $given -isolation_sense]\
    [dict get $given -clamp_value] [dict get $given -location] [dict get $given -applies_to]"
}
foreach record [lsort $read] {
  if {$record ni $held} {
    fail "read_upf holds no $record"
  }
}
foreach record [lsort $held] {
  if {$record ni $read} {
    fail "read_upf holds $record, which this reading lacks"
  }
}

# domains and their supplies
set top_domain ""
set instance_domain {}
dict for {name record} $domains {
  foreach element [dict get $record elements] {
    if {$element eq "."} {
      set top_domain $name
    } else {
      dict set instance_domain $element $name
    }
  }
}
if {$top_domain eq ""} {
  fail "no power domain holds the top scope"
}

proc domain_net {domain role} {
  set set [dict get $::domains $domain supply]
  if {$set eq "" || ![dict exists $::supply_sets $set $role]} {
    return ""
  }
  return [dict get $::supply_sets $set $role]
}

set placed 0
set wrong_supply {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set domain [expr {[dict exists $instance_domain $name] ? [dict get $instance_domain $name] : $top_domain}]
  if {$domain eq ""} {
    continue
  }
  incr placed
  foreach {role type} {power POWER ground GROUND} {
    set net [supply_net_of $inst $type]
    if {$net ne [domain_net $domain $role]} {
      lappend wrong_supply "$name ($type on $net, $domain on [domain_net $domain $role])"
    }
  }
}
if {[llength $wrong_supply] > 0} {
  fail "[plural [llength $wrong_supply] {supply pin}] not on their domain's supply: [some $wrong_supply]"
}

# partitions, their isolation and the clamps
set partitions {}
if {$partition ne ""} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition} {
      lappend partitions $inst
    }
  }
  if {[llength $partitions] == 0} {
    fail "no instance of $partition"
  }
}
foreach inst $partitions {
  set name [$inst getName]
  if {![dict exists $instance_domain $name]} {
    fail "$name is in no power domain of its own"
  }
}

# the strategy that covers each output of each domain's instances
set covered {}
dict for {strategy given} $isolations {
  set domain [dict get $given -domain]
  if {![dict exists $domains $domain]} {
    continue
  }
  if {[dict exists $given -elements]} {
    foreach element [dict get $given -elements] {
      if {[object_kind $element] eq "instance"} {
        set pins [[$block findInst $element] getITerms]
      } else {
        set pins [find_pins $element]
      }
      foreach iterm $pins {
        if {[$iterm isOutputSignal]} {
          dict set covered [$iterm getName] $strategy
        }
      }
    }
  } elseif {[dict exists $given -applies_to] && [dict get $given -applies_to] in {outputs both}} {
    foreach element [dict get $domains $domain elements] {
      set inst [$block findInst $element]
      if {$inst eq "NULL"} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set covered [$iterm getName] $strategy
        }
      }
    }
  }
}

set outputs 0
set clamps 0
dict for {element domain} $instance_domain {
  set inst [$block findInst $element]
  if {$inst eq "NULL"} {
    continue
  }
  set uncovered {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    if {![dict exists $covered [$iterm getName]]} {
      lappend uncovered [[$iterm getMTerm] getName]
    }
  }
  if {[llength $uncovered] > 0} {
    fail "[plural [llength $uncovered] output] of $element covered by no isolation strategy: [some $uncovered]"
  }
}

# Every covered output must reach, through buffers only, a gate of the
# strategy's cells whose other input the isolation signal holds at the clamp
# value, and nothing else.
set by_strategy {}
dict for {pin strategy} $covered {
  dict lappend by_strategy $strategy $pin
}
set direct_clamps 0
dict for {strategy pins} $by_strategy {
  set given [dict merge {-isolation_sense high -clamp_value 0 -location self} [dict get $isolations $strategy]]
  if {[dict get $given -location] ne "parent"} {
    fail "$strategy: the clamps are in the parent, not at location [dict get $given -location]"
    continue
  }
  set signal [dict get $given -isolation_signal]
  set sense [dict get $given -isolation_sense]
  set control [signal_net $signal]
  if {$control eq "NULL"} {
    continue
  }
  if {![info exists held_by($signal,$sense)]} {
    set held_by($signal,$sense) [forced_nets $control [expr {$sense eq "high"}]]
  }
  set clamp_value [dict get $given -clamp_value]
  set gate [expr {$clamp_value == 0 ? "and" : "or"}]
  set cells [expr {[dict exists $interface_cells $strategy] ? [dict get $interface_cells $strategy] : {}}]
  if {[dict exists $given -isolation_supply_set]} {
    set clamp_power [dict get $supply_sets [dict get $given -isolation_supply_set] power]
  } else {
    set clamp_power [domain_net $top_domain power]
  }

  set unclamped {}
  set wrong_control {}
  set wrong_cell {}
  set wrong_power {}
  foreach pin $pins {
    set net [[$block findITerm $pin] getNet]
    if {$net eq "NULL"} {
      lappend unclamped "$pin (unconnected)"
      continue
    }
    set queue [list $net]
    set found 0
    set direct 1
    while {[llength $queue] > 0} {
      set queue [lassign $queue net]
      foreach bterm [$net getBTerms] {
        lappend unclamped "$pin (port [$bterm getName])"
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        set kind [kind_of $inst]
        if {$kind eq "buffer"} {
          foreach other [signal_pins $inst] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
              lappend queue [$other getNet]
            }
          }
          continue
        }
        if {$kind ne $gate} {
          lappend unclamped "$pin ([$inst getName] [[$inst getMaster] getName])"
          continue
        }
        set enable ""
        foreach other [signal_pins $inst] {
          if {[$other isInputSignal] && [[$other getMTerm] getName] ne [[$load getMTerm] getName]} {
            set enable [net_name [$other getNet]]
          }
        }
        set held [expr {[dict exists $held_by($signal,$sense) $enable] ? [dict get $held_by($signal,$sense) $enable] : {}}]
        if {[llength $held] == 0 || [lindex $held 0] != $clamp_value} {
          lappend wrong_control "$pin ([$inst getName] on $enable)"
          continue
        }
        set direct [expr {$direct && [lindex $held 1]}]
        if {[llength $cells] > 0 && [[$inst getMaster] getName] ni $cells} {
          lappend wrong_cell "$pin ([$inst getName] [[$inst getMaster] getName])"
        }
        if {[supply_net_of $inst POWER] ne $clamp_power} {
          lappend wrong_power "$pin ([$inst getName] on [supply_net_of $inst POWER])"
        }
        set found 1
      }
    }
    if {$found} {
      incr clamps
      incr direct_clamps $direct
    } elseif {[llength $unclamped] == 0 && [llength $wrong_control] == 0} {
      lappend unclamped "$pin (no load)"
    }
  }
  if {[llength $unclamped] > 0} {
    fail "$strategy: [plural [llength $unclamped] output] reaching logic without a clamp: [some $unclamped]"
  }
  if {[llength $wrong_control] > 0} {
    fail "$strategy: [plural [llength $wrong_control] clamp] not held at $clamp_value by $signal $sense: [some $wrong_control]"
  }
  if {[llength $wrong_cell] > 0} {
    fail "$strategy: [plural [llength $wrong_cell] clamp] not of [join $cells {, }]: [some $wrong_cell]"
  }
  if {[llength $wrong_power] > 0} {
    fail "$strategy: [plural [llength $wrong_power] clamp] not on $clamp_power: [some $wrong_power]"
  }
}

if {$failures > 0} {
  puts "FAIL $level: [plural $failures failure] in [file tail $upf]"
  exit 1
}
set summary "[plural [dict size $domains] domain], [plural [dict size $supply_ports] {supply port}],\
  [plural [dict size $table_rows] {power state}], [dict size $isolations] isolation, [dict size $retentions] retention\
  and [dict size $shifters] level shifter strategies, [plural $placed instance] on their domain's supplies"
if {$outputs > 0} {
  append summary ", $clamps of $outputs partition outputs clamped in the parent\
    ([expr {$clamps - $direct_clamps}] through logic merged into the clamp enable)"
}
puts "UPF PASS $level: $summary"
