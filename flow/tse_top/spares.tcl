source flow/spare_targets.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set microns [$block getDbUnitsPerMicron]
set left [expr {[$core xMin] / double($microns)}]
set right [expr {[$core xMax] / double($microns)}]
source flow/tse_top/rows.tcl

# The strip only: the bands and the channels hold the DAC registers and
# clamps, whose timing needs the room.
lassign [strip_span] strip_bottom strip_top
set strip [expr {$strip_bottom / double($microns) + 2.16}]
set top [expr {[llength [tile_rows]] > 1 ? $strip_top / double($microns) - 2.16 : $strip_top / double($microns)}]
set spare_region [list $left $strip $right $top]

# four groups at the register file, two each at the sequencer, the power
# controller and the command queue, and six along the strip on the nearest
# leaf of any clock, since only the strip's middle has ungated leaves
lassign [spare_centre {^u_ahb_regs\.}] regs_x regs_y
lassign [spare_centre {^u_sequencer\.}] sequencer_x sequencer_y
lassign [spare_centre {^u_power_ctrl\.}] power_x power_y
lassign [spare_centre {^u_cfg_cdc\.}] queue_x queue_y
set middle [expr {($strip + $top) / 2}]
set step [expr {($right - $left) / 6}]
# The DAC rows' clocks keep their budgeted insertion, so no spare flop loads them.
set spare_clock_exclude {u_dac_gate}
set spare_targets [list \
  [list 0 [expr {$regs_x - 4}] [expr {$regs_y - 2}] hclk 1] \
  [list 1 [expr {$regs_x + 4}] [expr {$regs_y - 2}] hclk 0] \
  [list 2 [expr {$regs_x - 4}] [expr {$regs_y + 2}] hclk 0] \
  [list 3 [expr {$regs_x + 4}] [expr {$regs_y + 2}] hclk 0] \
  [list 4 [expr {$sequencer_x - 3}] $sequencer_y clk_tx 1] \
  [list 5 [expr {$sequencer_x + 3}] $sequencer_y clk_tx 0] \
  [list 6 [expr {$power_x - 3}] $power_y clk_tx 0] \
  [list 7 [expr {$power_x + 3}] $power_y clk_tx 0] \
  [list 8 [expr {$queue_x - 3}] $queue_y hclk 1] \
  [list 9 [expr {$queue_x + 3}] $queue_y clk_tx 0]]
for {set index 0} {$index < 6} {incr index} {
  lappend spare_targets [list [expr {10 + $index}] [expr {$left + ($index + 0.5) * $step}] $middle \
    any [expr {$index == 2}]]
}
