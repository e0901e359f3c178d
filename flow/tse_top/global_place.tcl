# DAC registers under their pins
# Global placement can leave a DAC register far from its lane (81 um for
# dac7_data[6] in one run), which drags its leaf buffer's centre and load and
# costs the port path its margin. Every one is therefore put under its pin,
# in the band, before detailed placement and before the chains are stitched
# by location, each in the band of its chain's row.
source flow/tse_top/nets.tcl
source flow/tse_top/rows.tcl
set block [ord::get_db_block]
set bands {}
foreach row [tile_rows] {
  foreach chain [dict get $row chains] { dict set bands $chain [dict get $row band] }
}
set microns [expr {double([$block getDbUnitsPerMicron])}]
set moved 0
set farthest 0.0

foreach port [$block getBTerms] {
  if {![regexp {^dac([0-7])_data\[[0-9]+\]$} [$port getName] -> chain]} continue
  set driver [net_driver [net_behind [$port getNet] {^(BUF|INV)}]]
  if {$driver eq "NULL"} {
    utl::error FLW 81 "no register behind [$port getName]"
  }
  set register [$driver getInst]
  if {![[$register getMaster] isSequential]} {
    utl::error FLW 82 "[$port getName] is driven by [$register getName], not by a register"
  }

  set box [$port getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [[$register getMaster] getWidth] / 2}]
  set y [expr {[dict get $bands $chain] - [[$register getMaster] getHeight] / 2}]
  set distance [expr {abs([lindex [$register getLocation] 0] - $x) / $microns}]
  set farthest [expr {max($farthest, $distance)}]
  $register setLocation [expr {round($x)}] [expr {round($y)}]
  incr moved
}
puts [format "dac rows: %d registers put under their pins, the farthest from %.1f um" $moved $farthest]

source flow/scan_stitch.tcl
