# A spoiled derivative for check_floorplan: u_tile5 turned upright (R0) in the
# north row, and hclk moved from the west edge to the north edge.
set block [ord::get_db_block]
set die [$block getDieArea]

set tile [$block findInst u_tile5]
lassign [$tile getLocation] x y
$tile setPlacementStatus PLACED
$tile setOrient R0
$tile setLocation $x $y
$tile setPlacementStatus FIRM

foreach pin [[$block findBTerm hclk] getBPins] {
  foreach box [$pin getBoxes] {
    set layer [$box getTechLayer]
    set length [$box dx]
    set width [$box dy]
  }
  odb::dbBPin_destroy $pin
}
set centre [$die xCenter]
set pin [odb::dbBPin_create [$block findBTerm hclk]]
odb::dbBox_create $pin $layer $centre [expr {[$die yMax] - $length}] [expr {$centre + $width}] [$die yMax]
$pin setPlacementStatus FIRM
