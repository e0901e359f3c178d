# The spine, DAC rows and trunk are built here before the tree builder runs,
# which then takes only the nets that CTS_ARGS names.
set block [ord::get_db_block]
set db [ord::get_db]
set die [$block getDieArea]
set core [$block getCoreArea]
set centre [$die xCenter]
source flow/tse_top/rows.tcl
set rows [tile_rows]
lassign [strip_span] strip_bottom strip_top

proc instance {name} {
  [ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]
}

proc clock_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name driver loads} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  $driver connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  return $net
}

proc to_slvt {inst} {
  regsub {_L$} [[$inst getMaster] getName] {_SL} name
  $inst swapMaster [[ord::get_db] findMaster $name]
}

proc tile_centre {chains} {
  set xs [lmap chain $chains {
    set box [[[ord::get_db_block] findInst u_tile$chain] getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
  }]
  expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}
}

# The cell behind a net through buffers and inverters. The buffers go to SLVT
# on the way. The inverters stay LVT and untouched, since repair would swap
# them to SLVT too and take the top's SLVT share over its bound.
proc register_behind {net} {
  while {1} {
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)} $master]} { return $inst }
    if {[string match BUF* $master]} {
      to_slvt $inst
    } else {
      $inst setDoNotTouch 1
    }
    set net [[$inst findITerm A] getNet]
  }
}

# DAC registers by chain and lane, found from the ports
set lanes {}
foreach port [$block getBTerms] {
  if {[regexp {^dac([0-7])_data\[([0-9]+)\]$} [$port getName] -> chain bit]} {
    set register [register_behind [$port getNet]]
    to_slvt $register
    dict lappend lanes "$chain [expr {$bit / 14}]" $register
  }
}

# gates beside each tile's clock pin on its row's spine
set clock [[$block findBTerm clk_tx] getNet]
set gates {}
for {set chain 0} {$chain < 8} {incr chain} {
  set x [tile_centre $chain]
  set row [chain_row $chain]
  set band [dict get $row band]
  if {[dict get $row edge] eq "south"} {
    set beside [expr {[dict get $row bottom] - 800}]
  } else {
    set beside [expr {[dict get $row top] + 530}]
  }
  foreach kind {tile dac} master {ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL} y [list $beside $band] {
    set gate [instance "g_chain\[$chain\].u_${kind}_gate.u_cell"]
    $gate swapMaster [$db findMaster $master]
    $gate setLocation [expr {round($x)}] [expr {round($y)}]
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] disconnect
    dict set gates $chain $kind $gate
  }
}

# one leaf buffer a lane, under its registers
dict for {key registers} $lanes {
  lassign $key chain lane
  set xs [lmap register $registers { lindex [$register getLocation] 0 }]
  set leaf [clock_cell BUFx4_ASAP7_75t_SL "clock_dac_leaf_${chain}_$lane" \
    [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [dict get [chain_row $chain] band]]
  [$leaf findITerm A] connect [[[dict get $gates $chain dac] findITerm GCLK] getNet]
  clock_net "clock_dac_${chain}_$lane" [$leaf findITerm Y] [lmap register $registers { $register findITerm CLK }]
}

# The rest of clk_tx lands on the trunk, which runs up the centre channel
# into the strip and, between two rows, on across the strip to the north
# band's spine. The landing feeds the packet logic's gate and, through a
# buffer of its own, the other strip registers, so that each of the two
# branches can be delayed to the tiles' latency later.
set south_band [dict get [lindex $rows 0] band]
set packet_gate [instance u_packet_gate.u_cell]
set rest {}
foreach pin [$clock getITerms] {
  if {[$pin isInputSignal] && [$pin getInst] ne $packet_gate} { lappend rest $pin }
}
set trunk [clock_cell BUFx12f_ASAP7_75t_SL clock_trunk [expr {$centre + 1500}] $south_band]
set landing [clock_cell BUFx12f_ASAP7_75t_SL clock_landing [expr {$centre + 1000}] [expr {$strip_bottom + 2000}]]
set direct [clock_cell BUFx12f_ASAP7_75t_L clock_direct_root [expr {$centre + 2000}] [expr {$strip_bottom + 2000}]]
[$trunk findITerm A] connect $clock
set trunk_net [clock_net clock_trunk_net [$trunk findITerm Y] [list [$landing findITerm A]]]
clock_net clock_north [$landing findITerm Y] [list [$direct findITerm A] [$packet_gate findITerm CLK]]
clock_net clock_direct [$direct findITerm Y] $rest

# A spine along each band, split in halves down to pairs of chains, whose
# four gates hang on it. The south row's spine is fed from the pin, a north
# row's from the trunk.
proc spine {buffer chains gates} {
  set net [clock_net ${buffer}_net [[instance $buffer] findITerm Y] {}]
  set nets [list $net]
  if {[llength $chains] == 2} {
    foreach chain $chains {
      foreach kind {tile dac} { [[dict get $gates $chain $kind] findITerm CLK] connect $net }
    }
    return $nets
  }
  set half [expr {[llength $chains] / 2}]
  foreach name {w e} part [list [lrange $chains 0 $half-1] [lrange $chains $half end]] {
    if {[llength $part] == 2} {
      set child clock_spine_[join $part _]
      set master BUFx12f_ASAP7_75t_SL
    } else {
      set child clock_spine_$name
      set master BUFx16f_ASAP7_75t_SL
    }
    set inst [clock_cell $master $child [tile_centre $part] [dict get [chain_row [lindex $part 0]] band]]
    [$inst findITerm A] connect $net
    lappend nets {*}[spine $child $part $gates]
  }
  return $nets
}
set spine_nets {}
foreach row $rows {
  if {[dict get $row edge] eq "south"} {
    set root clock_spine
    set source $clock
  } else {
    set root clock_spine_north
    set source $trunk_net
  }
  set inst [clock_cell BUFx16f_ASAP7_75t_SL $root [expr {$centre - 1500}] [dict get $row band]]
  [$inst findITerm A] connect $source
  lappend spine_nets {*}[spine $root [dict get $row chains] $gates]
}

# spine and trunk at double width and spacing
create_ndr -name clock_spine -width *2 -spacing *2
foreach net [concat $spine_nets [list $trunk_net]] {
  assign_ndr -ndr clock_spine -net [$net getName]
}

detailed_placement

# hclk: its gates stay on the port's net, and its other registers move behind
# a buffer of their own, so that they can be delayed to the gated branches.
set hclk [[$block findBTerm hclk] getNet]
set rest {}
foreach pin [$hclk getITerms] {
  if {[$pin isInputSignal] && ![string match ICG* [[[$pin getInst] getMaster] getName]]} { lappend rest $pin }
}
set hclk_root [clock_cell BUFx12f_ASAP7_75t_L clock_hclk_root $centre [expr {$strip_top - 3000}]]
[$hclk_root findITerm A] connect $hclk
clock_net clock_hclk [$hclk_root findITerm Y] $rest

# The tree builder takes the north strip's branches and the gated nets of
# hclk, which it builds only when named.
foreach {gate name} {u_packet_gate clock_packet u_sts_gate clock_sts} {
  [[[$block findInst $gate.u_cell] findITerm GCLK] getNet] rename $name
}
for {set index 0} {$index < 4} {incr index} {
  [[[instance "g_ram_clock\[$index\].u_ram_gate.u_cell"] findITerm GCLK] getNet] rename clock_ram$index
}
