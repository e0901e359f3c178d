# pin placement shared by the tops: pins on the tracks of M5 on the north and
# south edges and of M4 on the west and east edges
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set centre [expr {[$die xCenter] / $microns}]
set ::north [expr {[$die yMax] / $microns - 0.192}]
set ::east [expr {[$die xMax] / $microns - 0.192}]
set pitch 0.192

proc on_track {x} {
  expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}
}

proc pin {name x y} {
  place_pin -pin_name $name -layer M5 -location [list [on_track $x] $y] -pin_size {0.024 0.384}
}

proc side_pin {name x y} {
  place_pin -pin_name $name -layer M4 -location [list $x [on_track $y]] -pin_size {0.384 0.024}
}

# ports of a bus or a list, bit by bit
proc bits {args} {
  set names {}
  foreach item $args {
    lassign $item name width
    if {$width eq ""} {
      lappend names $name
    } else {
      for {set bit 0} {$bit < $width} {incr bit} { lappend names "$name\[$bit\]" }
    }
  }
  return $names
}

# a row of pins on the north edge from x, east or west
proc row {names x step} {
  foreach name $names {
    pin $name $x $::north
    set x [expr {$x + $step}]
  }
}

# a column of pins on the west or east edge from y, north or south
proc column {names edge y step} {
  set x [expr {$edge eq "west" ? 0.192 : $::east}]
  foreach name $names {
    side_pin $name $x $y
    set y [expr {$y + $step}]
  }
}

# each DAC lane straight under or over the tile pin that drives it, on the
# edge that the tile's samples face
proc dac_lanes {} {
  set block [ord::get_db_block]
  set microns [expr {double([$block getDbUnitsPerMicron])}]
  for {set chain 0} {$chain < 8} {incr chain} {
    set tile [$block findInst u_tile$chain]
    set y [expr {[$tile getOrient] eq "MX" ? $::north : 0.192}]
    for {set bit 0} {$bit < 224} {incr bit} {
      set box [[$tile findITerm "samples\[$bit\]"] getBBox]
      pin "dac${chain}_data\[$bit\]" [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}] $y
    }
  }
}
