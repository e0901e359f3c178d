# A spoiled tile for the scan check: the flop in the middle of the list loses
# its scan input, which breaks the chain that it stands in.
set flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set flop [lindex $flops [expr {[llength $flops] / 2}]]
[$flop findITerm SI] disconnect
puts "spoiled: [$flop getName] has no scan input"
