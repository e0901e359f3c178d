# A spoiled tile for the equivalence check: one AND gate becomes an OR gate.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "AND2x2_ASAP7_75t_L"} {
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster OR2x2_ASAP7_75t_L]
    puts "spoiled: [$inst getName] is an OR gate"
    break
  }
}
