set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $microns}]
set core_width [expr {[$core dx] / $microns}]
set die_top [expr {[$die yMax] / $microns}]
set lanes 16
set lane_width [expr {$core_width / $lanes}]
set pitch 0.288

# centre of an M5 track nearest x
proc on_track {x} {
  expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}
}

proc pin {name x y} {
  place_pin -pin_name $name -layer M5 -location [list [on_track $x] $y] -pin_size {0.024 0.384}
}

# lane l drives samples[14l+13:14l] from the bottom of its column
for {set lane 0} {$lane < $lanes} {incr lane} {
  set centre [expr {$core_left + ($lane + 0.5) * $lane_width}]
  for {set bit 0} {$bit < 14} {incr bit} {
    pin "samples\[[expr {14 * $lane + $bit}]\]" [expr {$centre + ($bit - 6.5) * $pitch}] 0.192
  }
}

# clock at the centre, each chain's input and output over its four lanes
pin clk_tx [expr {$core_left + 8 * $lane_width}] 0.192
for {set chain 0} {$chain < 4} {incr chain} {
  set x [expr {$core_left + (4 * $chain + 2) * $lane_width}]
  pin "scan_out\[$chain\]" $x 0.192
  pin "scan_in\[$chain\]" $x [expr {$die_top - 0.192}]
}

# broadcast inputs centred on the north edge
set inputs {tile_rst_n chip_valid chip_pulse chip_negative cfg_valid cfg_offset}
for {set bit 0} {$bit < 6} {incr bit} { lappend inputs "cfg_phase\[$bit\]" }
for {set bit 0} {$bit < 3} {incr bit} { lappend inputs "cfg_tap\[$bit\]" }
for {set bit 0} {$bit < 12} {incr bit} { lappend inputs "cfg_data\[$bit\]" }
lappend inputs scan_en
set x [expr {$core_left + $core_width / 2 - ([llength $inputs] - 1) * $pitch / 2}]
foreach name $inputs {
  pin $name $x [expr {$die_top - 0.192}]
  set x [expr {$x + $pitch}]
}
