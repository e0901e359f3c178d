# The top's outline follows from the tile. The 5:1 top has its eight tiles
# with their channels in one row, 5:1, with what is left above the tiles and
# the south band for the strip. A top of TOP_ROWS rows has the tiles shared
# out among them, a DAC band beside each row and the same strip between the
# rows.
set block [ord::get_db_block]
set tile [[ord::get_db] findMaster tse_tile]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set tile_width [expr {[$tile getWidth] / $microns}]
set tile_height [expr {[$tile getHeight] / $microns}]
set margin $::env(TOP_MARGIN)
set channel $::env(CHANNEL_WIDTH)
set band $::env(SOUTH_BAND)

set one_row [expr {2 * $margin + 8 * $tile_width + 7 * $channel}]
set strip [expr {1.08 * ceil($one_row / $::env(TOP_ASPECT) / 1.08) - 2 * $margin - $band - $tile_height}]

set rows $::env(TOP_ROWS)
set columns [expr {8 / $rows}]
set width [expr {2 * $margin + $columns * $tile_width + ($columns - 1) * $channel}]
set height [expr {2 * $margin + $rows * ($band + $tile_height) + $strip}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
puts [format "top outline: tiles %.3f x %.3f um in %d rows, die %.3f x %.3f um, strip %.2f um" \
  $tile_width $tile_height $rows $width $height $strip]
