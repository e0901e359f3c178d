source flow/spare_targets.tcl

set core [[ord::get_db_block] getCoreArea]
set microns [[ord::get_db_block] getDbUnitsPerMicron]
set left [expr {[$core xMin] / double($microns)}]
set bottom [expr {[$core yMin] / double($microns)}]
set right [expr {[$core xMax] / double($microns)}]
set top [expr {[$core yMax] / double($microns)}]
set spare_region [list $left $bottom $right $top]

# two groups each beside the phase select and the coefficient writes, where
# late changes land, and one in each quarter of the lanes
lassign [spare_centre {^(slot_select|newest|window_positive|window_negative)}] phase_x phase_y
lassign [spare_centre {^(write_|cfg_\w+_q|offset)}] write_x write_y
set width [expr {$right - $left}]
set height [expr {$top - $bottom}]
set spare_targets [list \
  [list 0 [expr {$phase_x - 3}] $phase_y clk_tx 1] \
  [list 1 [expr {$phase_x + 3}] $phase_y clk_tx 0] \
  [list 2 [expr {$write_x - 3}] $write_y clk_tx 0] \
  [list 3 [expr {$write_x + 3}] $write_y clk_tx 0] \
  [list 4 [expr {$left + 0.25 * $width}] [expr {$bottom + 0.25 * $height}] clk_tx 1] \
  [list 5 [expr {$left + 0.75 * $width}] [expr {$bottom + 0.25 * $height}] clk_tx 0] \
  [list 6 [expr {$left + 0.25 * $width}] [expr {$bottom + 0.75 * $height}] clk_tx 0] \
  [list 7 [expr {$left + 0.75 * $width}] [expr {$bottom + 0.75 * $height}] clk_tx 0]]
