# Chain enables of release 1.1, added to the final database of release 1.0.
# Every point that the new logic connects to is found by its register, pin or
# port name; no name that synthesis made up is used.
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../eco/6_final.odb ../eco/6_final.sdc
file mkdir $::env(REPORTS_DIR)
set block [ord::get_db_block]
set db [ord::get_db]

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
read_sdc $::env(SCAN_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/../eco/6_final.spef
}
puts [format "chains: start: worst setup slack %.1f ps, worst hold slack %.1f ps" [worst_slack -max] [worst_slack -min]]

# Fill covers every free site, so it comes out first and goes back at the
# end. Each start cell's place, size and status are kept to lock it and to
# find what changed.
remove_fillers
global_route -start_incremental
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# registers by their RTL name, which the database keeps ahead of a $ suffix
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set dollar [string first \$ $name]
  if {$dollar > 0} {
    dict set registers [string range $name 0 [expr {$dollar - 1}]] $inst
  } else {
    dict set registers $name $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    utl::error ECO 1 "register or instance $name not found"
  }
  dict get $::registers $name
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    utl::error ECO 2 "[$inst getName] has no pin $name"
  }
  return $iterm
}

proc pin_net {inst name} {
  set net [[pin $inst $name] getNet]
  if {$net eq "NULL"} {
    utl::error ECO 3 "[$inst getName]/$name is not connected"
  }
  return $net
}

# a flop's inverted output, the only output of the scan flops
proc inverted {name} {
  pin_net [register $name] QN
}

# an input port's net behind its input buffer, if it has one
proc port {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error ECO 4 "port $name not found"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [pin_net $inst Y]
    }
  }
  return $net
}

# new cells and nets
set added {}
set net_count 0

proc new_net {} {
  odb::dbNet_create $::block "eco_chains_net_[incr ::net_count]"
}

# A new cell, gate NAME MASTER {PIN NET ...}, drives a new net from its
# output and returns it. It is placed first at its home, a cell of the start
# database that it connects to.
set flavor L
set homes {}
set home NULL

proc gate {name master inputs {output Y}} {
  set cell [$::db findMaster ${master}_ASAP7_75t_$::flavor]
  if {$cell eq "NULL"} {
    utl::error ECO 5 "no cell $master"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  lappend ::added $inst
  dict set ::homes $inst $::home
  foreach {pin_name net} $inputs {
    [pin $inst $pin_name] connect $net
  }
  set net [new_net]
  [pin $inst $output] connect $net
  return $net
}

# put a new endpoint input behind a gate: the pin leaves its net, which
# becomes the gate's input A, and the gate's output drives the pin. The
# clock gates are dont_touch, which is lifted for the reconnection only.
proc insert_before {iterm name master inputs} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  $iterm disconnect
  set ::home $inst
  set net [gate $name $master [concat A $old $inputs]]
  $iterm connect $net
  $inst setDoNotTouch $kept
  return $net
}

# a net's driver, and a net's source behind its buffers
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc behind_buffers {net} {
  while {1} {
    set inst [driver_of $net]
    if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} { return $net }
    set net [pin_net $inst A]
  }
}

# ahb side
set haddr {}
foreach bit {0 1 3 6 7 8 9 10 11 12 13 14 15} {
  lappend haddr [port "ahb_haddr\[$bit\]"]
}
set hsize0 [port "ahb_hsize\[0\]"]
set hsize1 [port "ahb_hsize\[1\]"]
set hsize2 [port "ahb_hsize\[2\]"]
set hresetn [port hresetn]
set hwrite [port ahb_hwrite]

# address 0x0034 with a word size
set ahb_anchor [register u_ahb_regs.write]
set home $ahb_anchor
set zeros_low [gate eco_chains_zeros_low OR5x1 [list A [lindex $haddr 0] B [lindex $haddr 1] C [lindex $haddr 2] D [lindex $haddr 3] E [lindex $haddr 4]]]
set zeros_mid [gate eco_chains_zeros_mid OR5x1 [list A [lindex $haddr 5] B [lindex $haddr 6] C [lindex $haddr 7] D [lindex $haddr 8] E [lindex $haddr 9]]]
set zeros_high [gate eco_chains_zeros_high OR5x1 [list A [lindex $haddr 10] B [lindex $haddr 11] C [lindex $haddr 12] D $hsize0 E $hsize2]]
set zeros [gate eco_chains_zeros NOR3x1 [list A $zeros_low B $zeros_mid C $zeros_high]]
set ones [gate eco_chains_ones AND4x1 [list A [port "ahb_haddr\[2\]"] B [port "ahb_haddr\[4\]"] C [port "ahb_haddr\[5\]"] D $hsize1]]
set hit [gate eco_chains_hit AND2x2 [list A $zeros B $ones]]
set take [gate eco_chains_take AND3x1 [list A [port ahb_hsel] B [port "ahb_htrans\[1\]"] C [port ahb_hready]]]
set no_take [gate eco_chains_no_take NAND3x1 [list A [port ahb_hsel] B [port "ahb_htrans\[1\]"] C [port ahb_hready]]]

# busy_now: busy, or a START pushed into the command queue in this cycle.
# The push is the change of the queue's write count bit 0 (its D pin against
# its output) while the queue's write side is out of reset, and the START
# is selected holding REG_START (3).
set count [register u_cfg_cdc.u_queue.write_count\[0\]]
set pushed [gate eco_chains_pushed XNOR2x1 [list A [pin_net $count D] B [pin_net $count QN]]]
set tx_up [gate eco_chains_tx_up INVx1 [list A [inverted u_tx_up_sync.q]]]
set start_low [gate eco_chains_start_low NOR2x1 [list A [inverted u_ahb_regs.selected\[0\]] B [inverted u_ahb_regs.selected\[1\]]]]
set start_high [gate eco_chains_start_high AND3x1 [list A [inverted u_ahb_regs.selected\[2\]] B [inverted u_ahb_regs.selected\[3\]] C [inverted u_ahb_regs.selected\[4\]]]]
set start_push [gate eco_chains_start_push AND5x1 [list A $pushed B $hresetn C $tx_up D $start_low E $start_high]]
set busy [gate eco_chains_busy INVx1 [list A [inverted u_ahb_regs.busy]]]
set busy_now [gate eco_chains_busy_now OR2x2 [list A $busy B $start_push]]
set not_blocked [gate eco_chains_not_blocked NAND2x1 [list A $hwrite B $busy_now]]
set taken [gate eco_chains_taken AND4x1 [list A $take B $hit C $not_blocked D $hresetn]]
set not_taken [gate eco_chains_not_taken INVx1 [list A $taken]]

# phase goes to PHASE_ACCESS (1) when CHAINS is taken
insert_before [pin [register u_ahb_regs.phase\[0\]] D] eco_chains_phase_0 OR2x2 [list B $taken]
insert_before [pin [register u_ahb_regs.phase\[1\]] D] eco_chains_phase_1 AND2x2 [list B $not_taken]
insert_before [pin [register u_ahb_regs.phase\[2\]] D] eco_chains_phase_2 AND2x2 [list B $not_taken]

# New flops take the clock and scan enable of an anchor flop of their own
# clock and follow it in its scan chain. QN drives the net given.
set anchors {}

proc scan_flop {name anchor d qn} {
  set cell [$::db findMaster SDFHx1_ASAP7_75t_L]
  set inst [odb::dbInst_create $::block $cell $name]
  lappend ::added $inst
  dict set ::homes $inst $anchor
  [pin $inst CLK] connect [pin_net $anchor CLK]
  [pin $inst SE] connect [pin_net $anchor SE]
  [pin $inst D] connect $d
  [pin $inst QN] connect $qn
  dict lappend ::anchors [$anchor getName] $inst
}

# the database writes brackets of a name escaped
proc bit_name {base index suffix} {
  return "$base\\\[$index\\\]\$$suffix"
}

# address phase flop of CHAINS
set home $ahb_anchor
set selected [new_net]
set selected_value [gate eco_chains_selected_value INVx1 [list A $selected]]
set selected_next [gate eco_chains_selected_mux AO22x1 [list A1 $take A2 $hit B1 $no_take B2 $selected_value]]
set selected_d [gate eco_chains_selected_reset AND2x2 [list A $selected_next B $hresetn]]
scan_flop u_ahb_regs.chains_selected\$_SDFFE_PP0P_ $ahb_anchor $selected_d $selected

# data phase: phase at PHASE_ACCESS (1) with a write or a read of CHAINS
set phase_0 [gate eco_chains_phase_value INVx1 [list A [inverted u_ahb_regs.phase\[0\]]]]
set write_value [gate eco_chains_write_value INVx1 [list A [inverted u_ahb_regs.write]]]
set write_enable [gate eco_chains_write AND5x1 [list A $phase_0 B [inverted u_ahb_regs.phase\[1\]] \
  C [inverted u_ahb_regs.phase\[2\]] D $write_value E $selected_value]]
set read_enable [gate eco_chains_read AND5x1 [list A $phase_0 B [inverted u_ahb_regs.phase\[1\]] \
  C [inverted u_ahb_regs.phase\[2\]] D [inverted u_ahb_regs.write] E $selected_value]]
set no_read [gate eco_chains_no_read INVx1 [list A $read_enable]]
set in_reset [gate eco_chains_in_reset INVx1 [list A $hresetn]]

# CHAINS, reset to ones; each bit's read data is the old read data OR the bit
set chains {}
for {set c 0} {$c < 8} {incr c} {
  set q [new_net]
  set kept [gate eco_chains_keep_$c NOR2x1 [list A $write_enable B $q]]
  set next [gate eco_chains_next_$c AO211x2 [list A1 $write_enable A2 [port "ahb_hwdata\[$c\]"] B $in_reset C $kept]]
  scan_flop [bit_name u_ahb_regs.chains $c _SDFFE_PP1P_] $ahb_anchor $next $q
  lappend chains $q

  set home $ahb_anchor
  set read [gate eco_chains_read_$c NOR2x1 [list A $no_read B $q]]
  set buffer [driver_of [[$block findBTerm "ahb_hrdata\[$c\]"] getNet]]
  if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
    utl::error ECO 6 "ahb_hrdata\[$c\] has no port buffer"
  }
  insert_before [pin $buffer A] eco_chains_hrdata_$c OR2x2 [list B $read]
}

# packet_chains, taken when the START command leaves the queue
set packet_anchor [register u_cfg_cdc.start_pending]
set home $packet_anchor
set take_chains [pin_net $packet_anchor D]
set keep_chains [gate eco_chains_packet_keep INVx1 [list A $take_chains]]
set packet_chains {}
for {set c 0} {$c < 8} {incr c} {
  set q [new_net]
  set next [gate eco_chains_packet_next_$c AOI22x1 [list A1 $take_chains A2 [lindex $chains $c] B1 $keep_chains B2 $q]]
  scan_flop [bit_name u_cfg_cdc.packet_chains $c _DFFE_PP_] $packet_anchor $next $q
  lappend packet_chains $q
}

# broadcast registers: a chain out of the packet takes only zero chips
for {set c 0} {$c < 8} {incr c} {
  set home [register u_steer.bcast_pulse\[$c\]]
  set enabled [gate eco_chains_enabled_$c INVx1 [list A [lindex $packet_chains $c]]]
  foreach kind {pulse negative} {
    insert_before [pin [register u_steer.bcast_$kind\[$c\]] D] eco_chains_bcast_${kind}_$c AND2x2 [list B $enabled]
  }
}

# tile clock enables: a chain out of the packet keeps only its write window
set home [register u_power_ctrl.tiles_ready]
set packet_open [gate eco_chains_packet_open INVx1 [list A [inverted u_cfg_cdc.packet_open]]]
set in_packet [gate eco_chains_in_packet AND2x2 [list A $packet_open B [pin_net [register u_power_ctrl.tiles_ready] D]]]
for {set c 0} {$c < 8} {incr c} {
  set home [register u_power_ctrl.tile_clock_enable\[$c\]]
  set allowed [gate eco_chains_tile_allowed_$c NAND3x1 [list A [inverted u_cfg_cdc.tile_clock_request\[$c\]] \
    B [lindex $packet_chains $c] C $in_packet]]
  insert_before [pin [register u_power_ctrl.tile_clock_enable\[$c\]] D] eco_chains_tile_enable_$c AND2x2 [list B $allowed]
}

# dac rows: a chain out of the packet keeps its row stopped while the packet
# is open. The gate goes ahead of the buffers that serve this row's clock gate
# alone, where there is room, and is SLVT like the rest of the DAC row.
proc exclusive_head {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {[llength [$net getITerms]] != 2} { return $iterm }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} { return $iterm }
    set iterm [pin $driver A]
  }
}

set flavor SL
for {set c 0} {$c < 8} {incr c} {
  set home [register u_cfg_cdc.packet_open]
  set allowed [gate eco_chains_dac_allowed_$c NAND2x1 [list A [lindex $packet_chains $c] B $packet_open]]
  set head [exclusive_head [pin [register g_chain\[$c\].u_dac_gate.u_cell] ENA]]
  insert_before $head eco_chains_dac_enable_$c AND2x2 [list B $allowed]
  puts "chains: dac row $c gated at [[$head getInst] getName]/[[$head getMTerm] getName]"
}
set flavor L

# the clamp enable gets the RTL's name: the root, behind buffers, of the
# enable of the clamp that drives scan_out[0]
set clamp [driver_of [behind_buffers [[$block findBTerm "scan_out\[0\]"] getNet]]]
set enable NULL
foreach input {A B} {
  set net [behind_buffers [pin_net $clamp $input]]
  set source [driver_of $net]
  if {$source ne "NULL" && ![$source isBlock]} { set enable $net }
}
if {$enable eq "NULL"} {
  utl::error ECO 7 "no clamp enable found at [$clamp getName]"
}
puts "chains: clamp enable [$enable getName] of [$clamp getName] named tile_clamp_open"
$enable rename tile_clamp_open

# scan: each anchor's new flops follow it in its chain
dict for {name flops} $anchors {
  set anchor [$block findInst $name]
  set output [pin_net $anchor QN]
  set next NULL
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { set next $iterm }
  }
  if {$next eq "NULL"} {
    utl::error ECO 8 "$name drives no scan input directly"
  }
  $next disconnect
  foreach flop $flops {
    [pin $flop SI] connect $output
    set output [pin_net $flop QN]
  }
  $next connect $output
  puts "chains: [llength $flops] flops after $name in its scan chain, ahead of [[$next getInst] getName]"
}

puts "chains: [llength $added] cells added"

# placement: each new cell at its home, then legalized with every cell of
# the start database locked
proc legalize {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$::block getInsts] {
    if {[dict exists $::start [$inst getName]]} {
      $inst setPlacementStatus [lindex [dict get $::start [$inst getName]] 2]
    }
  }
  check_placement -verbose
}

# the signal nets on every new cell
proc touched_nets {} {
  set nets {}
  foreach inst $::added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
    }
  }
  return $nets
}

foreach inst $added {
  $inst setLocation {*}[[dict get $homes $inst] getLocation]
  $inst setPlacementStatus PLACED
}
global_connect

legalize

# timing repair on the new cells and the nets that they touch only: the
# rest of the start database is dont_touch meanwhile
set touched [touched_nets]
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
puts [format "chains: placed: worst setup slack %.1f ps, worst hold slack %.1f ps" [worst_slack -max] [worst_slack -min]]
set masters {}
foreach inst $added {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set_dont_use $::env(DONT_USE_CELLS)
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
foreach object $held {
  $object setDoNotTouch 0
}
puts [format "chains: repaired: worst setup slack %.1f ps, worst hold slack %.1f ps" [worst_slack -max] [worst_slack -min]]

# each repair
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $start $name]} {
    if {[lindex [dict get $start $name] 1] ne $master} {
      utl::error ECO 11 "repair resized $name of the start database"
    }
  } elseif {[dict exists $masters $name]} {
    if {[dict get $masters $name] ne $master} {
      puts "chains: repair: resized $name from [dict get $masters $name] to $master"
    }
  } else {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend nets "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
      }
    }
    puts "chains: repair: added $name $master [join $nets]"
    lappend added $inst
  }
}
global_connect

legalize

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [lindex [dict get $start $name] 0] ne [$inst getLocation]} { incr moved }
}
puts "chains: $moved cells of the start database moved"
if {$moved} {
  utl::error ECO 10 "legalization moved cells of the start database"
}

# routing: every net on a new or repair cell is routed again
set touched [touched_nets]
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "chains: [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
