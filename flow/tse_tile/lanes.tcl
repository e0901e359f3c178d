# Each lane's cells stay in a fence in its own column, above its 14 output
# pins, so that global placement sets the lanes in order west to east. Twelve
# rows along the north edge stay outside the fences for the input register,
# the chip window copies and the write decode. The fences are taken down after
# global placement (global_place.tcl).
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set gap [expr {3 * [$site getWidth]}]
set strip [expr {12 * [$site getHeight]}]
set lane_width [expr {[$core dx] / 16.0}]
set regions {}

for {set lane 0} {$lane < 16} {incr lane} {
  set region [odb::dbRegion_create $block "lane$lane"]
  set left [expr {[$core xMin] + int($lane * $lane_width) + $gap}]
  set right [expr {[$core xMin] + int(($lane + 1) * $lane_width) - $gap}]
  odb::dbBox_create $region $left [$core yMin] $right [expr {[$core yMax] - $strip}]
  dict set regions $lane $region
}

foreach inst [$block getInsts] {
  if {[regexp {^g_lane\[([0-9]+)\]\.} [string map {\\ {}} [$inst getName]] -> lane]} {
    [dict get $regions $lane] addInst $inst
  }
}
