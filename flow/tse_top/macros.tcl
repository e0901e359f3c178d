set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set margin [expr {$::env(TOP_MARGIN) * $microns}]
set channel [expr {$::env(CHANNEL_WIDTH) * $microns}]
set tile [[ord::get_db] findMaster tse_tile]

# x on the lattice of sites and M5 tracks, so that tile pins meet the top's
# tracks; SRAM y on M4 tracks, below the given height
proc put {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [expr {432 * int(round($x / 432.0))}] [expr {48 * int(floor($y / 48.0))}]
  $inst setPlacementStatus FIRM
}

# tiles in one row along the south edge over the band, chain order west to east
for {set chain 0} {$chain < 8} {incr chain} {
  set inst [$block findInst u_tile$chain]
  $inst setOrient R0
  $inst setLocation [expr {round($margin + $chain * ([$tile getWidth] + $channel))}] \
    [expr {round($margin + $::env(SOUTH_BAND) * $microns)}]
  $inst setPlacementStatus FIRM
}

# SRAMs as two mirrored pairs at the top of the north strip, one each side of
# the centre over u_tile2 and u_tile5, pins facing a column of STS buffer logic
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    regexp {u_sts_ram([0-9])} [$inst getName] -> index
    dict set memories $index $inst
  }
}
set column [expr {$::env(SRAM_COLUMN) * $microns}]
set pitch [expr {[$tile getWidth] + $channel}]
foreach {west east} {0 1 2 3} centre [list [expr {[$die xCenter] - 1.5 * $pitch}] [expr {[$die xCenter] + 1.5 * $pitch}]] {
  set memory [dict get $memories $west]
  set top [expr {[$die yMax] - $margin - [[$memory getMaster] getHeight]}]
  put $memory [expr {$centre - $column / 2 - [[$memory getMaster] getWidth]}] $top MY
  put [dict get $memories $east] [expr {$centre + $column / 2}] $top R0
}
