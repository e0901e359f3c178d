# A spoiled top for the idle power check: the clock gates of every tile and
# DAC row are held open.
set block [ord::get_db_block]
set high [odb::dbNet_create $block spoil_enable_high]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_L] spoil_tie_high]
[$tie findITerm H] connect $high
set opened 0
foreach inst [$block getInsts] {
  if {[string match {g_chain*u_tile_gate*} [$inst getName]] || [string match {g_chain*u_dac_gate*} [$inst getName]]} {
    $inst setDoNotTouch 0
    [$inst findITerm ENA] disconnect
    [$inst findITerm ENA] connect $high
    incr opened
  }
}
puts "spoiled: $opened clock gates held open"
