# Every functional flop becomes its scan twin. SDFH has the D, CLK and QN of
# DFFHQN, so the nets move over unchanged; SE joins scan_en and SI stays open
# until the chains are stitched after global placement. Flops that SCAN_EXCLUDE
# names, the reset synchronizers, stay plain and outside the chains.
set block [ord::get_db_block]
set db [ord::get_db]
set enable [[$block findBTerm scan_en] getNet]
set replaced 0

foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}] {
    if {[string match $pattern [string map {\\ {}} $name]]} { set excluded 1 }
  }
  if {$excluded} continue
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set connections {}
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL"} {
      lappend connections [[$pin getMTerm] getName] [$pin getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {terminal net} $connections {
    [$scan findITerm $terminal] connect $net
  }
  [$scan findITerm SE] connect $enable
  incr replaced
}

puts "scan flops: $replaced flops replaced by their scan twins"
