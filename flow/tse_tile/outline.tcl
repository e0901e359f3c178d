# cell area with every flop on its scan twin
set block [ord::get_db_block]
set db [ord::get_db]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $name -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    incr flops
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / $microns / $microns}]
}
set core_area [expr {$area * (1.0 + $::env(TILE_EXTRA_AREA)) / $::env(TILE_UTILIZATION)}]

# The tile's height follows from the top's 5:1 outline, eight tiles wide
# with their channels, over the south band and under the north strip.
proc tile_height {width} {
  set top_width [expr {8 * $width + 7 * $::env(CHANNEL_WIDTH) + 2 * $::env(TOP_MARGIN)}]
  expr {$top_width / $::env(TOP_ASPECT) - $::env(SOUTH_BAND) - $::env(NORTH_STRIP) - 2 * $::env(TOP_MARGIN)}
}

set margin $::env(TILE_MARGIN)
set low 20.0
set high 400.0
while {$high - $low > 0.001} {
  set width [expr {($low + $high) / 2}]
  if {($width - 2 * $margin) * ([tile_height $width] - 2 * $margin) < $core_area} {
    set low $width
  } else {
    set high $width
  }
}

# width on the site and M5 track lattice, height on whole rows and M4 tracks
set width [expr {0.432 * ceil($high / 0.432)}]
set height [expr {2.16 * ceil([tile_height $width] / 2.16)}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
puts [format "tile outline: %d scan flops, cell area %.1f um2, core %.1f um2 needed, die %.3f x %.3f um" \
  $flops $area $core_area $width $height]
