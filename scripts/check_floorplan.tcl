# Holds a placed level and the flow's settings to the floorplan and scan
# targets. An optional second script is sourced after loading, to spoil the
# design on purpose and show that the check fails.
set level $::env(CHECK_LEVEL)
set failures 0

proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

proc note {text} {
  puts "ok   $text"
}

proc settings {file} {
  set values {}
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*include\s+(\S+)\s*$} $line -> included]} {
      set values [dict merge $values [settings $included]]
    } elseif {[regexp {^\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set values $name $value
    }
  }
  close $stream
  return $values
}

proc limit {file key} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp "\n$key = \"(\[^\"\]+)\"" $text -> value]} {
    error "$key is missing in $file"
  }
  return $value
}

set config [dict merge [settings flow/floorplan.mk] [settings flow/$level/config.mk]]
proc setting {name} {
  if {![dict exists $::config $name]} {
    error "$name is not set in the flow's settings for $::level"
  }
  return [dict get $::config $name]
}

read_db $::env(CHECK_ODB)
if {$::env(CHECK_ARGUMENT) ne ""} {
  source $::env(CHECK_ARGUMENT)
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  expr {$value / $::microns}
}

proc plain {name} {
  string map {\\ {}} $name
}

proc level_of {layer} {
  [$::tech findLayer $layer] getRoutingLevel
}

proc pin_box {name} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL"} {
    error "port $name is missing"
  }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      return $box
    }
  }
  error "port $name is not placed"
}

proc pin_x {name} {
  set box [pin_box $name]
  um [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc on_edge {name edge} {
  set box [pin_box $name]
  switch $edge {
    north { expr {[$box yMax] == [$::die yMax]} }
    south { expr {[$box yMin] == [$::die yMin]} }
    east { expr {[$box xMax] == [$::die xMax]} }
    west { expr {[$box xMin] == [$::die xMin]} }
  }
}

proc edge_of {name} {
  foreach edge {north south east west} {
    if {[on_edge $name $edge]} { return $edge }
  }
  return inside
}

proc pin_y {name} {
  set box [pin_box $name]
  um [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the clock pin at the centre of the south edge
proc clock_rule {name} {
  if {![on_edge $name south] || abs([pin_x $name] - [um [$::die xCenter]]) > 0.01 * [um [$::die dx]]} {
    fail "pins: $name is not at the south edge centre"
  }
}

# a port on one of the edges given, and within a span of y where one is given
proc edge_rule {name edges {span {}}} {
  set edge [edge_of $name]
  if {$edge eq "inside"} {
    fail "pins: $name is on no edge"
    return
  }
  if {$edge ni $edges} {
    fail "pins: $name is on the $edge edge, not the [join $edges { or }]"
    return
  }
  if {[llength $span] && ([pin_y $name] < [lindex $span 0] || [pin_y $name] > [lindex $span 1])} {
    fail [format "pins: %s at y = %.2f um is outside the strip, %.2f to %.2f um" $name [pin_y $name] {*}$span]
  }
  return $edge
}

# nets reached from a net through buffers and inverters, with the pins where they end
proc fanout {net} {
  set ends {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      } else {
        lappend ends $pin
      }
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} { lappend ends $port }
    }
  }
  return $ends
}

# the driver of a net, looking back through buffers and inverters
proc source_of {net} {
  while {1} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} { return $port }
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver eq "NULL"} { return NULL }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return $driver }
    set net NULL
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} { set net [$pin getNet] }
    }
    if {$net eq "NULL"} { return NULL }
  }
}

# flops and gates behind each clock port
proc clock_tree {clock} {
  set sinks {}
  set cells {}
  set nets [list [[$::block findBTerm $clock] getNet]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF|DHL|DLL)} $master] || [$inst isBlock]} {
        lappend sinks $inst
        continue
      }
      lappend cells $inst
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
      }
    }
  }
  return [list $sinks $cells]
}

# routing layers

set top_layer [limit signoff/$level.limits.toml top_layer]
set supply_layer [limit signoff/$level.limits.toml top_supply_layer]
if {[setting MAX_ROUTING_LAYER] ne $top_layer} {
  fail "routing layers: the flow routes up to [setting MAX_ROUTING_LAYER], the limit is $top_layer"
} else {
  note "routing layers: signals up to $top_layer"
}
set high_pins 0
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [level_of $top_layer]} { incr high_pins }
    }
  }
}
if {$high_pins} {
  fail "routing layers: $high_pins signal pin shapes above $top_layer"
}
set supply_top 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING"} { set supply_top [expr {max($supply_top, [$layer getRoutingLevel])}] }
    }
  }
}
if {$supply_top != [level_of $supply_layer]} {
  fail "routing layers: the grid's highest layer is M$supply_top, the limit is $supply_layer"
} else {
  note "routing layers: grid up to $supply_layer"
}

# scan flops and chains

set plain_flops {}
set scan_flops {}
set excluded [expr {[dict exists $config SCAN_EXCLUDE] ? [setting SCAN_EXCLUDE] : {}}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFFHQN|DFFHQx|DFFLQ)} $master]} {
    set name [plain [$inst getName]]
    if {![llength [lmap pattern $excluded { expr {[string match $pattern $name] ? 1 : [continue]} }]]} {
      lappend plain_flops $name
    }
  }
  if {[string match SDFH* $master]} { lappend scan_flops $inst }
}
if {[llength $plain_flops]} {
  fail "scan: [llength $plain_flops] plain flops, such as [lindex $plain_flops 0]"
} elseif {![llength $scan_flops]} {
  fail "scan: no scan flops"
} else {
  note "scan: [llength $scan_flops] scan flops and no plain flop"
}

set enable [[$block findBTerm scan_en] getNet]
set domain {}
foreach {clock chains first} [setting SCAN_CHAINS] {
  foreach inst [lindex [clock_tree $clock] 0] { dict set domain $inst $clock }
}
set in_chain {}
set no_end [expr {[dict exists $config SCAN_NO_END] ? [setting SCAN_NO_END] : {}}]
foreach {clock chains first} [setting SCAN_CHAINS] {
  for {set index $first} {$index < $first + $chains} {incr index} {
    set ends [fanout [[$block findBTerm "scan_in\[$index\]"] getNet]]
    set length 0
    set supplies {}
    set clocks {}
    set last NULL
    while {1} {
      set scan_pins [lmap end $ends { expr {[string match *dbITerm* $end] && [[$end getMTerm] getName] eq "SI" ? $end : [continue]} }]
      if {[llength $scan_pins] != 1} break
      set flop [[lindex $scan_pins 0] getInst]
      if {[dict exists $in_chain $flop]} {
        fail "scan chain $index: [plain [$flop getName]] is in two chains"
        break
      }
      dict set in_chain $flop $index
      if {[source_of [[$flop findITerm SE] getNet]] ne [lindex [$enable getBTerms] 0]} {
        fail "scan chain $index: SE of [plain [$flop getName]] is not on scan_en"
      }
      dict set clocks [expr {[dict exists $domain $flop] ? [dict get $domain $flop] : "none"}] 1
      dict set supplies [[[$flop findITerm VDD] getNet] getName] 1
      incr length
      set last $flop
      set ends [fanout [[$flop findITerm QN] getNet]]
    }
    set outputs [lmap end $ends { expr {[string match *dbBTerm* $end] ? [$end getName] : [continue]} }]
    if {"scan_out\[$index\]" ni $outputs} {
      fail "scan chain $index: broken after $length flops"
      continue
    }
    if {$length > 2100} {
      fail "scan chain $index: $length flops, more than about 2,000"
    }
    if {[dict keys $clocks] ne [list $clock]} {
      fail "scan chain $index: clocks [dict keys $clocks], not $clock alone"
    }
    if {[dict size $supplies] != 1} {
      fail "scan chain $index: supplies [dict keys $supplies]"
    }
    foreach pattern $no_end {
      if {$last ne "NULL" && [string match $pattern [plain [$last getName]]]} {
        fail "scan chain $index: ends on [plain [$last getName]], a synchronizer's first stage"
      }
    }
    note "scan chain $index: $length flops on $clock and [dict keys $supplies]"
  }
}
set outside [expr {[llength $scan_flops] - [dict size $in_chain]}]
if {$outside} {
  fail "scan: $outside scan flops are in no chain"
}

# utilization and lanes of the tile

if {$level eq "tse_tile"} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }

  # the spares go in after the tree, from their table
  set spare_area 0.0
  if {[info exists ::env(CHECK_SPARES)]} {
    if {![file readable $::env(CHECK_SPARES)]} {
      fail "utilization: no spare table $::env(CHECK_SPARES)"
    } else {
      set stream [open $::env(CHECK_SPARES)]
      gets $stream
      set groups {}
      while {[gets $stream line] >= 0} {
        set master [[ord::get_db] findMaster [lindex [split $line \t] 1]]
        set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        dict set groups [lindex [split $line \t] 3] 1
      }
      close $stream
      set tie [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
      set spare_area [expr {$spare_area + [dict size $groups] * [um [$tie getWidth]] * [um [$tie getHeight]]}]
    }
  }
  set utilization [expr {($area + $spare_area) / ([um [$core dx]] * [um [$core dy]])}]
  set target [setting TILE_UTILIZATION]
  if {abs($utilization - $target) > 0.04} {
    fail [format "utilization: %.1f%% with %.2f um2 of spares, the target is %.0f%% within 4 points" \
      [expr {100 * $utilization}] $spare_area [expr {100 * $target}]]
  } else {
    note [format "utilization: %.1f%% of the core with %.2f um2 of spares" [expr {100 * $utilization}] $spare_area]
  }

  set lane_width [expr {[um [$core dx]] / 16}]
  set sums {}
  foreach inst [$block getInsts] {
    if {![regexp {^g_lane\[([0-9]+)\]\.} [plain [$inst getName]] -> lane]} continue
    set box [$inst getBBox]
    dict lappend sums $lane [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  set previous -1e9
  for {set lane 0} {$lane < 16} {incr lane} {
    if {![dict exists $sums $lane]} {
      fail "lanes: lane $lane has no cells"
      continue
    }
    set xs [dict get $sums $lane]
    set centre [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set column [expr {[um [$core xMin]] + ($lane + 0.5) * $lane_width}]
    if {$centre <= $previous || abs($centre - $column) > $lane_width / 2} {
      fail [format "lanes: lane %d is centred at x = %.1f um, its column at %.1f um" $lane $centre $column]
    }
    set previous $centre
  }
  note "lanes: [dict size $sums] lanes checked against their columns"
}

# pin sides

if {$level eq "tse_tile"} {
  set lane_width [expr {[um [$core dx]] / 16}]
  foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} continue
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M5"} { fail "pins: $name is on [[$box getTechLayer] getName], not M5" }
      }
    }
    if {$name eq "clk_tx"} {
      if {![on_edge $name south] || abs([pin_x $name] - [um [$die xCenter]]) > 1.0} {
        fail "pins: clk_tx is not at the south edge centre"
      }
    } elseif {[$port getIoType] eq "INPUT"} {
      if {![on_edge $name north]} { fail "pins: input $name is not on the north edge" }
    } elseif {![on_edge $name south]} {
      fail "pins: output $name is not on the south edge"
    }
    if {[regexp {^samples\[([0-9]+)\]$} $name -> bit]} {
      set lane [expr {$bit / 14}]
      set left [expr {[um [$core xMin]] + $lane * $lane_width}]
      if {[pin_x $name] < $left || [pin_x $name] > $left + $lane_width} {
        fail "pins: $name is outside the column of lane $lane"
      }
    }
  }
  note "pins: [llength [$block getBTerms]] ports checked for side, layer and lane"
}

if {$level in {tse_top tse_top_two_row}} {
  set tiles {}
  set memories {}
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set name [plain [$inst getName]]
    if {[regexp {^u_tile([0-9])$} $name -> chain]} { dict set tiles $chain $inst }
    if {[string match fakeram* [[$inst getMaster] getName]]} { lappend memories $inst }
  }
}

if {$level eq "tse_top"} {
  foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} continue
    if {$name eq "clk_tx"} {
      clock_rule $name
    } elseif {[regexp {^dac([0-7])_data\[([0-9]+)\]$} $name -> chain bit]} {
      if {![on_edge $name south]} { fail "pins: $name is not on the south edge" }
      set tile_pin [[dict get $tiles $chain] findITerm "samples\[$bit\]"]
      set box [$tile_pin getBBox]
      if {abs([pin_x $name] - [um [expr {([$box xMin] + [$box xMax]) / 2}]]) > 0.05} {
        fail "pins: $name is not under samples\[$bit\] of u_tile$chain"
      }
    } elseif {![on_edge $name north]} {
      fail "pins: $name is not on the north edge"
    }
  }
  note "pins: [llength [$block getBTerms]] ports checked for side, chain and lane"

  # tiles in one row along the south edge, in chain order, with narrow channels
  set previous NULL
  for {set chain 0} {$chain < 8} {incr chain} {
    if {![dict exists $tiles $chain]} {
      fail "macros: u_tile$chain is missing"
      continue
    }
    set tile [dict get $tiles $chain]
    if {[$tile getOrient] ne "R0"} { fail "macros: u_tile$chain is [$tile getOrient], not R0" }
    if {$previous ne "NULL"} {
      set channel [um [expr {[[$tile getBBox] xMin] - [[$previous getBBox] xMax]}]]
      if {$channel <= 0 || $channel > 12.0} {
        fail [format "channels: %.2f um between u_tile%d and u_tile%d" $channel [expr {$chain - 1}] $chain]
      }
      if {[[$tile getBBox] yMin] != [[$previous getBBox] yMin]} {
        fail "macros: u_tile$chain is not in the row of u_tile[expr {$chain - 1}]"
      }
    }
    set previous $tile
  }
  note "channels: tiles in chain order with channels of at most 12 um"
}

if {$level eq "tse_top_two_row"} {
  set margin [setting TOP_MARGIN]
  set band [setting SOUTH_BAND]
  # A channel narrower than the halos of both its tiles has no row for the
  # top's buffers.
  set channel_min [expr {2 * [setting MACRO_ROWS_HALO_X]}]

  # four tiles a row, the south row over its band, the north row mirrored under its own
  set strip_bottom -1e9
  set strip_top 1e9
  foreach {row chains orient} {south {0 1 2 3} R0 north {4 5 6 7} MX} {
    set previous NULL
    foreach chain $chains {
      if {![dict exists $tiles $chain]} {
        fail "macros: u_tile$chain is missing"
        continue
      }
      set tile [dict get $tiles $chain]
      set box [$tile getBBox]
      if {[$tile getOrient] ne $orient} { fail "macros: u_tile$chain is [$tile getOrient], not $orient" }
      if {$row eq "south"} {
        set gap [um [expr {[$box yMin] - [$die yMin]}]]
        set strip_bottom [expr {max($strip_bottom, [um [$box yMax]])}]
      } else {
        set gap [um [expr {[$die yMax] - [$box yMax]}]]
        set strip_top [expr {min($strip_top, [um [$box yMin]])}]
      }
      if {abs($gap - $margin - $band) > 0.005} {
        fail [format "macros: u_tile%d is %.3f um from the %s edge, not the margin and band of %.3f um" \
          $chain $gap $row [expr {$margin + $band}]]
      }
      if {$previous ne "NULL"} {
        set channel [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
        if {$channel < $channel_min || $channel > 12.0} {
          fail [format "channels: %.2f um between u_tile%d and u_tile%d, not %.2f to 12 um" \
            $channel [expr {$chain - 1}] $chain $channel_min]
        }
      }
      set previous $tile
    }
  }
  note [format "channels: two rows of four tiles in chain order, channels of %.2f to 12 um, strip %.2f um" \
    $channel_min [expr {$strip_top - $strip_bottom}]]

  # The outline follows from the tile: four tiles with their channels across,
  # and two rows with their bands around the 5:1 top's strip.
  set tile_master [[ord::get_db] findMaster tse_tile]
  set tile_width [um [$tile_master getWidth]]
  set tile_height [um [$tile_master getHeight]]
  set channel [setting CHANNEL_WIDTH]
  set one_row [expr {2 * $margin + 8 * $tile_width + 7 * $channel}]
  set strip [expr {1.08 * ceil($one_row / [setting TOP_ASPECT] / 1.08) - 2 * $margin - $band - $tile_height}]
  set width [expr {2 * $margin + 4 * $tile_width + 3 * $channel}]
  set height [expr {2 * ($margin + $band + $tile_height) + $strip}]
  set area [expr {[um [$die dx]] * [um [$die dy]]}]
  set aspect [expr {[um [$die dx]] / [um [$die dy]]}]
  set stream [open signoff/$level.limits.toml]
  set limits [read $stream]
  close $stream
  if {![regexp {figure = "die_area_um2"\s*\nmax = ([0-9.]+)} $limits -> area_limit]} {
    error "the die area's ceiling is missing in signoff/$level.limits.toml"
  }
  if {abs([um [$die dx]] - $width) > 0.001 || abs([um [$die dy]] - $height) > 0.001} {
    fail [format "outline: %.3f x %.3f um, the tile gives %.3f x %.3f um" [um [$die dx]] [um [$die dy]] $width $height]
  }
  if {$area > $area_limit} {
    fail [format "outline: %.1f um2, above the ceiling of %.0f um2" $area $area_limit]
  }
  if {abs($aspect - 1.5) > 0.1} {
    fail [format "outline: aspect %.2f, not near 1.5" $aspect]
  }
  note [format "outline: %.3f x %.3f um, %.1f um2 of at most %.0f, aspect %.2f" \
    [um [$die dx]] [um [$die dy]] $area $area_limit $aspect]

  set lanes {}
  set test_edges {}
  foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} continue
    if {$name eq "clk_tx"} {
      clock_rule $name
    } elseif {[regexp {^dac([0-7])_data\[([0-9]+)\]$} $name -> chain bit]} {
      set row [expr {$chain < 4 ? "south" : "north"}]
      edge_rule $name $row
      set tile_pin [[dict get $tiles $chain] findITerm "samples\[$bit\]"]
      set box [$tile_pin getBBox]
      if {abs([pin_x $name] - [um [expr {([$box xMin] + [$box xMax]) / 2}]]) > 0.05} {
        fail "pins: $name is not [expr {$row eq "south" ? "under" : "over"}] samples\[$bit\] of u_tile$chain"
      }
      dict lappend lanes $chain [pin_x $name]
    } elseif {[regexp {^(ahb_.*|hclk|hresetn|tx_resetn|irq|pwr_tx_req|pwr_tx_good)$} $name]} {
      edge_rule $name west [list $strip_bottom $strip_top]
    } elseif {[regexp {^(mac|sts)_} $name]} {
      edge_rule $name east [list $strip_bottom $strip_top]
    } elseif {[regexp {^(scan_en|test_mode|scan_in\[[0-9]+\]|scan_out\[[0-9]+\])$} $name]} {
      set edge [edge_rule $name {west east}]
      if {$edge ne ""} { dict lappend test_edges $edge $name }
    } else {
      fail "pins: $name has no side in the floorplan"
    }
  }

  # each edge's DAC lanes in chain order, west to east
  foreach {edge chains} {south {0 1 2 3} north {4 5 6 7}} {
    set east_end -1e9
    foreach chain $chains {
      if {![dict exists $lanes $chain]} {
        fail "pins: chain $chain has no DAC lane"
        continue
      }
      set xs [dict get $lanes $chain]
      if {[tcl::mathfunc::min {*}$xs] <= $east_end} {
        fail "pins: dac${chain}_data is not east of the lanes before it on the $edge edge"
      }
      set east_end [tcl::mathfunc::max {*}$xs]
    }
  }
  note "pins: [llength [$block getBTerms]] ports checked for side, chain and lane"
  set sides {}
  dict for {edge names} $test_edges {
    set named [lmap name $names { expr {$name in {scan_en test_mode} ? $name : [continue]} }]
    lappend sides "[llength $names] on the $edge edge[expr {[llength $named] ? " with [join $named { and }]" : ""}]"
  }
  note "pins: test ports [join $sides {, }]"

  # SRAMs in the strip
  foreach memory $memories {
    set box [$memory getBBox]
    if {[um [$box yMin]] < $strip_bottom || [um [$box yMax]] > $strip_top} {
      fail "macros: [plain [$memory getName]] is outside the strip"
    }
  }

  # The spares go in after the tree, from their table, and only into the
  # strip, because the bands and channels hold the DAC registers and clamps.
  if {![info exists ::env(CHECK_SPARES)] || ![file readable $::env(CHECK_SPARES)]} {
    fail "spares: no spare table [expr {[info exists ::env(CHECK_SPARES)] ? $::env(CHECK_SPARES) : {}}]"
  } else {
    set stream [open $::env(CHECK_SPARES)]
    gets $stream
    set spares 0
    set groups {}
    set outside {}
    while {[gets $stream line] >= 0} {
      lassign [split $line \t] name master kind group x y
      set height [um [[[ord::get_db] findMaster $master] getHeight]]
      if {$y < $strip_bottom || $y + $height > $strip_top} { lappend outside $name }
      incr spares
      dict set groups $group 1
    }
    close $stream
    if {!$spares} {
      fail "spares: the table $::env(CHECK_SPARES) lists no cells"
    } elseif {[llength $outside]} {
      fail "spares: [llength $outside] of $spares spare cells lie outside the strip, such as [lindex $outside 0]"
    } else {
      note "spares: $spares cells in [dict size $groups] groups, all in the strip"
    }
  }
}

if {$level in {tse_top tse_top_two_row}} {
  # SRAMs as two mirrored pairs, pin edges facing the logic column between them
  set memories [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $memories]
  if {[llength $memories] != 4} {
    fail "macros: [llength $memories] SRAMs, not 4"
  } else {
    foreach {west east} $memories side {west east} {
      set gap [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
      if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
        fail "macros: SRAM pair [plain [$west getName]] [plain [$east getName]] is [$west getOrient] [$east getOrient], not MY R0"
      }
      set logic 0
      foreach inst [$block getInsts] {
        if {[$inst isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMin] >= [[$west getBBox] xMax] && [$box xMax] <= [[$east getBBox] xMin] &&
            [$box yMin] >= [[$west getBBox] yMin] && [$box yMax] <= [[$west getBBox] yMax]} { incr logic }
      }
      if {$gap <= 0 || $logic == 0} {
        fail "macros: no logic column between [plain [$west getName]] and [plain [$east getName]]"
      }
      foreach memory [list $west $east] facing {east west} {
        set pins [lmap term [[$memory getMaster] getMTerms] { expr {[$term getSigType] eq "SIGNAL" ? $term : [continue]} }]
        set iterm [$memory findITerm [[lindex $pins 0] getName]]
        set box [$iterm getBBox]
        set edge [expr {abs([$box xMin] - [[$memory getBBox] xMin]) < abs([$box xMax] - [[$memory getBBox] xMax]) ? "west" : "east"}]
        if {$edge ne $facing} {
          fail "macros: [plain [$memory getName]] has its pins on the $edge edge, away from its logic column"
        }
      }
      set centre [$die xCenter]
      if {($side eq "west" && [[$east getBBox] xMax] >= $centre) || ($side eq "east" && [[$west getBBox] xMin] <= $centre)} {
        fail "macros: SRAM pair [plain [$west getName]] [plain [$east getName]] is not on the $side side of the centre"
      }
      note [format "macros: %s and %s face a %.1f um column of %d cells" [plain [$west getName]] [plain [$east getName]] [um $gap] $logic]
    }
  }
}

# no clock buffer or port register in a macro halo

if {$level in {tse_top tse_top_two_row}} {
  set halo_x [expr {[setting MACRO_ROWS_HALO_X] * $microns}]
  set halo_y [expr {[setting MACRO_ROWS_HALO_Y] * $microns}]
  set guarded {}
  foreach clock {clk_tx hclk} {
    if {[$block findBTerm $clock] eq "NULL"} continue
    foreach inst [lindex [clock_tree $clock] 1] { dict set guarded $inst "clock cell" }
  }
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND} || [$port getNet] eq "NULL"} continue
    if {[$port getIoType] eq "INPUT"} {
      foreach end [fanout [$port getNet]] {
        if {[string match *dbITerm* $end] && [[$end getMTerm] getName] eq "D"} { dict set guarded [$end getInst] "port register" }
      }
    } else {
      set driver [source_of [$port getNet]]
      if {[string match *dbITerm* $driver] && [regexp {^(SDF|DFF)} [[[$driver getInst] getMaster] getName]]} {
        dict set guarded [$driver getInst] "port register"
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set box [$inst getBBox]
    dict for {cell kind} $guarded {
      set cell_box [$cell getBBox]
      if {[$cell_box xMax] > [$box xMin] - $halo_x && [$cell_box xMin] < [$box xMax] + $halo_x &&
          [$cell_box yMax] > [$box yMin] - $halo_y && [$cell_box yMin] < [$box yMax] + $halo_y} {
        fail "halo: $kind [plain [$cell getName]] lies in the halo of [plain [$inst getName]]"
      }
    }
  }
  note "halo: [dict size $guarded] clock cells and port registers checked"
}

if {$failures} {
  puts "check_floorplan $level: $failures failures"
  exit 1
}
puts "check_floorplan $level: pass"
