read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set stream [open $::env(ECO_OUT)/instances.tsv w]
puts $stream "instance\tmaster\tx_um\ty_um"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $stream [format "%s\t%s\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]]
}
close $stream
