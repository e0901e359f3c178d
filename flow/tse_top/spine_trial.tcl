# Trial of the clk_tx spine and DAC row on the placed top, before the clock
# tree is built: the spine from the clk_tx pin along the south band in SLVT,
# one gate for each chain and one leaf buffer for each lane, with the DAC
# registers and their port buffers in SLVT. The rest of clk_tx hangs off its
# own buffer at the pin. The database is not written.
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_db $::env(CHECK_ODB)
read_sdc constraints/tse_top.func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db [ord::get_db]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set band [expr {round(([[$block getCoreArea] yMin] + [[[$block findInst u_tile0] getBBox] yMin]) / 2)}]

proc slvt {inst} {
  regsub {_L$} [[$inst getMaster] getName] {_SL} name
  $inst swapMaster [[ord::get_db] findMaster $name]
}

proc add {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc wire {name driver args} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  $driver connect $net
  foreach load $args { $load connect $net }
  return $net
}

# the driver behind a net, through buffers and inverters, which go to SLVT
proc source_of {net} {
  while {1} {
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} { return $driver }
    set buffer [$driver getInst]
    set net [[$buffer findITerm A] getNet]
    slvt $buffer
  }
}

# DAC registers of each chain and lane, found from the ports
set registers {}
set gates {}
foreach port [$block getBTerms] {
  if {![regexp {^dac([0-7])_data\[([0-9]+)\]$} [$port getName] -> chain bit]} continue
  set register [[source_of [$port getNet]] getInst]
  dict set gates $chain [[source_of [[$register findITerm CLK] getNet]] getInst]
  slvt $register
  dict lappend registers "$chain [expr {$bit / 14}]" $register
}

# one leaf buffer for each lane, under its registers
dict for {key lane} $registers {
  lassign $key chain index
  set xs [lmap register $lane { lindex [$register getLocation] 0 }]
  set leaf [add BUFx4_ASAP7_75t_SL "dac_leaf_${chain}_$index" [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $band]
  foreach register $lane {
    [$register findITerm CLK] disconnect
  }
  [$leaf findITerm A] connect [[[dict get $gates $chain] findITerm GCLK] getNet]
  wire "dac_leaf_net_${chain}_$index" [$leaf findITerm Y] {*}[lmap register $lane { $register findITerm CLK }]
}

# each chain's gate at the middle of its tile, on the spine
dict for {chain gate} $gates {
  $gate swapMaster [$db findMaster ICGx4_ASAP7_75t_SL]
  set box [[$block findInst u_tile$chain] getBBox]
  $gate setLocation [expr {([$box xMin] + [$box xMax]) / 2}] $band
  [$gate findITerm CLK] disconnect
}

# spine: a binary tree over the eight gates, from the pin at the south centre
set clock [[$block findBTerm clk_tx] getNet]
set pin_x [[$block getDieArea] xCenter]
set rest [add BUFx12f_ASAP7_75t_L spine_rest [expr {$pin_x + 3000}] $band]
set others [wire spine_rest_net [$rest findITerm Y]]
foreach pin [$clock getITerms] {
  set terminal [[$pin getMTerm] getName]
  set inst [$pin getInst]
  $pin disconnect
  [$inst findITerm $terminal] connect $others
}
set root [add BUFx12f_ASAP7_75t_SL spine_root $pin_x $band]
[$root findITerm A] connect $clock
[$rest findITerm A] connect $clock

proc centre {chains} {
  set xs [lmap chain $chains {
    set box [[[ord::get_db_block] findInst u_tile$chain] getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
  }]
  expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}
}

# a buffer for each half down to pairs of gates, which take their branch straight
proc branch {name driver chains} {
  global gates band
  if {[llength $chains] <= 2} {
    foreach chain $chains {
      [[dict get $gates $chain] findITerm CLK] connect [$driver getNet]
    }
    return
  }
  set half [expr {[llength $chains] / 2}]
  foreach part [list [lrange $chains 0 $half-1] [lrange $chains $half end]] side {w e} {
    set buffer [add BUFx12f_ASAP7_75t_SL ${name}$side [centre $part] $band]
    [$buffer findITerm A] connect [$driver getNet]
    wire ${name}${side}_net [$buffer findITerm Y]
    branch ${name}$side [$buffer findITerm Y] $part
  }
}
wire spine_root_net [$root findITerm Y]
branch spine_ [$root findITerm Y] {0 1 2 3 4 5 6 7}

detailed_placement
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# insertion from the clk_tx pin to every DAC register, and the DAC port slack
set insertion {}
dict for {key lane} $registers {
  foreach register $lane {
    lappend insertion [get_property [$register findITerm CLK] arrival_max_rise]
  }
}
set insertion [lsort -real $insertion]
set mean [expr {[tcl::mathop::+ {*}$insertion] / [llength $insertion]}]
puts [format "DAC row insertion at SS: %d registers, least %.1f ps, mean %.1f ps, most %.1f ps, budget 220 ps" \
  [llength $insertion] [lindex $insertion 0] $mean [lindex $insertion end]]
puts [format "DAC row spread about the mean: %.1f ps to +%.1f ps, limit 30 ps" \
  [expr {[lindex $insertion 0] - $mean}] [expr {[lindex $insertion end] - $mean}]]
report_checks -path_delay max -to [get_ports {dac*_data[*]}] -group_path_count 3 -format end
report_checks -path_delay max -to [get_ports {dac*_data[*]}] -format full_clock_expanded -fields {fanout cap slew} -digits 1
