set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set margin [expr {$::env(TOP_MARGIN) * $microns}]
set channel [expr {$::env(CHANNEL_WIDTH) * $microns}]
set band [expr {$::env(SOUTH_BAND) * $microns}]
set tile [[ord::get_db] findMaster tse_tile]

# x on the lattice of sites and M5 tracks, so that tile pins meet the top's
# tracks; SRAM y on M4 tracks, below the given height
proc put {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [expr {432 * int(round($x / 432.0))}] [expr {48 * int(floor($y / 48.0))}]
  $inst setPlacementStatus FIRM
}

# Tiles in chain order west to east, the first row along the south edge over
# its band. A second row stands along the north edge under its own band,
# mirrored (MX), so that its inputs face the strip and its DAC lanes the edge.
set columns [expr {8 / $::env(TOP_ROWS)}]
for {set chain 0} {$chain < 8} {incr chain} {
  set inst [$block findInst u_tile$chain]
  set x [expr {round($margin + ($chain % $columns) * ([$tile getWidth] + $channel))}]
  if {$chain < $columns} {
    $inst setOrient R0
    $inst setLocation $x [expr {round($margin + $band)}]
  } else {
    $inst setOrient MX
    $inst setLocation $x [expr {round([$die yMax] - $margin - $band - [$tile getHeight])}]
  }
  $inst setPlacementStatus FIRM
}

# SRAMs as two mirrored pairs, one each side of the centre at SRAM_OFFSET
# tile pitches, pins facing a column of STS buffer logic. In the 5:1 top they
# stand at the top of the strip over u_tile2 and u_tile5; between two rows
# they stand in the middle of the strip over the channels beside the centre
# one, clear of the tiles' inputs.
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    regexp {u_sts_ram([0-9])} [$inst getName] -> index
    dict set memories $index $inst
  }
}
set column [expr {$::env(SRAM_COLUMN) * $microns}]
set pitch [expr {[$tile getWidth] + $channel}]
set offset [expr {$::env(SRAM_OFFSET) * $pitch}]
set height [[[dict get $memories 0] getMaster] getHeight]
if {$::env(TOP_ROWS) == 1} {
  set bottom [expr {[$die yMax] - $margin - $height}]
} else {
  set strip_bottom [expr {$margin + $band + [$tile getHeight]}]
  set strip_top [expr {[$die yMax] - $margin - $band - [$tile getHeight]}]
  set bottom [expr {($strip_bottom + $strip_top - $height) / 2}]
}
foreach {west east} {0 1 2 3} centre [list [expr {[$die xCenter] - $offset}] [expr {[$die xCenter] + $offset}]] {
  set memory [dict get $memories $west]
  put $memory [expr {$centre - $column / 2 - [[$memory getMaster] getWidth]}] $bottom MY
  put [dict get $memories $east] [expr {$centre + $column / 2}] $bottom R0
}
