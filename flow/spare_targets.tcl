# centre of the placed cells whose names match a pattern, in um
proc spare_centre {pattern} {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName]]} continue
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "spares: no cell matches $pattern"
  }
  list [expr {$sum_x / $count / $microns}] [expr {$sum_y / $count / $microns}]
}
