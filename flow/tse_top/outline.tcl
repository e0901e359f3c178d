# The top's outline follows from the tile: eight tiles with their channels
# across, and 5:1, with what is left above the tiles and the south band for
# the north strip.
set block [ord::get_db_block]
set tile [[ord::get_db] findMaster tse_tile]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set tile_width [expr {[$tile getWidth] / $microns}]
set tile_height [expr {[$tile getHeight] / $microns}]
set margin $::env(TOP_MARGIN)

set width [expr {2 * $margin + 8 * $tile_width + 7 * $::env(CHANNEL_WIDTH)}]
set height [expr {1.08 * ceil($width / $::env(TOP_ASPECT) / 1.08)}]
set strip [expr {$height - 2 * $margin - $::env(SOUTH_BAND) - $tile_height}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
puts [format "top outline: tiles %.3f x %.3f um, die %.3f x %.3f um, north strip %.2f um" \
  $tile_width $tile_height $width $height $strip]
