# the tile's own tree, as its slow view gives it for the sharpest input edge
set block [ord::get_db_block]
set view [open $::env(TILE_VIEWS)/tse_tile_slow.lib]
if {![regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)} [read $view] -> internal]} {
  utl::error FLW 911 "the tile's slow view has no max_clock_tree_path"
}
close $view

proc mean_arrival {pins} {
  set times [lmap pin $pins { get_property $pin arrival_max_rise }]
  expr {[tcl::mathop::+ {*}$times] / double([llength $times])}
}

# register clock pins below a net, through buffers, inverters and gates
proc registers_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      } elseif {![$inst isBlock]} {
        lappend found [get_pins "[$inst getName]/[[$pin getMTerm] getName]"]
      }
    }
  }
  return $found
}

# a branch delayed at a head pin until the pins that it clocks reach the target
proc delay {branch head pins target} {
  set before [mean_arrival $pins]
  set now $before
  set step 25.0
  set count 0
  while {$now + $step / 2 < $target} {
    if {$count == 40} {
      utl::error FLW 912 "the $branch branch is still [expr {$target - $now}] ps early after 40 buffers"
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $head] \
      -buffer_name clock_delay_$branch -net_name clock_delay_${branch}_net
    incr count
    estimate_parasitics -placement
    set now [mean_arrival $pins]
    set step [expr {($now - $before) / $count}]
  }
  list $before $now $count
}

# a branch delayed from its head pin until its registers reach the target
proc balance {branch gate head out target} {
  set block [ord::get_db_block]
  set registers [registers_below [[[$block findInst $gate] findITerm $out] getNet]]
  lassign [delay $branch $gate/$head $registers $target] before now count
  puts [format "clock balance: %s branch, %d registers, %.1f ps before, %.1f ps after %d buffers, target %.1f ps" \
    $branch [llength $registers] $before $now $count $target]
}

# The tree builder does not balance a named gated net against the rest, so
# each north strip branch of clk_tx is delayed to the tiles' registers: their
# clock pins' arrival plus the tile's own tree.
estimate_parasitics -placement

# With two rows the north one hangs behind the trunk, so the south spine is
# delayed at its root until the south row's tiles see the north row's clock.
source flow/tse_top/rows.tcl
set rows [tile_rows]
if {[llength $rows] > 1} {
  set row_pins {}
  foreach row $rows {
    lappend row_pins [get_pins [lmap chain [dict get $row chains] { string cat u_tile$chain/clk_tx }]]
  }
  set target [mean_arrival [lindex $row_pins end]]
  lassign [delay south clock_spine/A [lindex $row_pins 0] $target] before now count
  puts [format "clock balance: south row, tile pins %.1f ps before, %.1f ps after %d buffers, north row %.1f ps" \
    $before $now $count $target]
}

set tiles [get_pins -regexp {u_tile[0-7]/clk_tx}]
set target [expr {[mean_arrival $tiles] + $internal}]
puts [format "clock balance: tile registers at %.1f ps, %.1f ps of it inside the tile" $target $internal]
balance packet u_packet_gate.u_cell CLK GCLK $target
balance direct clock_direct_root A Y $target

# hclk's registers outside its gates come to the keystream buffer's, the latest branch
set target [mean_arrival [registers_below [[[$block findInst u_sts_gate.u_cell] findITerm GCLK] getNet]]]
balance hclk clock_hclk_root A Y $target

# the hand-built cells stay as they are through repair
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clock_* $name] || [regexp {^g_chain.*_(tile|dac)_gate\.u_cell$} $name]} {
    set_dont_touch [get_cells $name]
  }
}
