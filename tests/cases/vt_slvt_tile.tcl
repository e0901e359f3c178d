# A spoiled tile for the threshold check: every adder, AND-OR and inverter
# cell takes its SLVT twin, but for the spares, which are don't-touch.
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(FA|MAJ|AO|OA|INV).*_ASAP7_75t_L$} $name] && ![$inst isDoNotTouch]} {
    set twin [[ord::get_db] findMaster [regsub {_L$} $name _SL]]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
      incr swapped
    }
  }
}
puts "spoiled: $swapped cells swapped to SLVT"
