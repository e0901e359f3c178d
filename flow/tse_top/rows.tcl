# tile rows of a top, by query: the south row has its DAC band below it, a
# mirrored row (MX) above it, and the strip lies between the rows or above the
# one row

proc tile_rows {} {
  set block [ord::get_db_block]
  set rows {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set box [[$block findInst u_tile$chain] getBBox]
    dict lappend rows [$box yMin] $chain
  }
  set core [$block getCoreArea]
  set result {}
  foreach bottom [lsort -integer [dict keys $rows]] {
    set chains [dict get $rows $bottom]
    set tile [$block findInst u_tile[lindex $chains 0]]
    set top [[$tile getBBox] yMax]
    if {[$tile getOrient] eq "MX"} {
      set band [expr {($top + [$core yMax]) / 2}]
      set edge north
    } else {
      set band [expr {([$core yMin] + $bottom) / 2}]
      set edge south
    }
    lappend result [dict create chains $chains bottom $bottom top $top band $band edge $edge]
  }
  return $result
}

# the strip's bottom and top: from the south row to the next row or the core's top
proc strip_span {} {
  set rows [tile_rows]
  set bottom [dict get [lindex $rows 0] top]
  if {[llength $rows] > 1} {
    set top [dict get [lindex $rows 1] bottom]
  } else {
    set top [[[ord::get_db_block] getCoreArea] yMax]
  }
  list $bottom $top
}

# the row of a chain
proc chain_row {chain} {
  foreach row [tile_rows] {
    if {$chain in [dict get $row chains]} { return $row }
  }
  error "no tile row holds chain $chain"
}
