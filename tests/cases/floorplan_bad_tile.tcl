# A spoiled tile for check_floorplan: the clock pin moved to the north edge,
# lane 3 pushed against the east edge and one scan flop put back to a plain flop.
set block [ord::get_db_block]
set die [$block getDieArea]

foreach pin [[$block findBTerm clk_tx] getBPins] {
  foreach box [$pin getBoxes] {
    set layer [$box getTechLayer]
    set x [$box xMin]
    set width [$box dx]
    set height [$box dy]
  }
  odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create [$block findBTerm clk_tx]]
odb::dbBox_create $pin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
$pin setPlacementStatus FIRM

foreach inst [$block getInsts] {
  if {[string match {g_lane\\\[3\\\].*} [$inst getName]]} {
    $inst setLocation [expr {[$die xMax] - 2000}] [lindex [$inst getLocation] 1]
  }
}

foreach inst [$block getInsts] {
  if {[string match SDFHx1* [[$inst getMaster] getName]]} {
    set name [$inst getName]
    set nets {}
    foreach terminal {D CLK QN} {
      lappend nets $terminal [[$inst findITerm $terminal] getNet]
    }
    odb::dbInst_destroy $inst
    set plain [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] $name]
    foreach {terminal net} $nets {
      [$plain findITerm $terminal] connect $net
    }
    break
  }
}
