source flow/scan_stitch.tcl

# The lane fences have set the columns in global placement. They are taken
# down now, because the gaps between them are narrower than a buffer, and
# clock, hold and repair buffers must stand beside their loads in the columns.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach inst [$region getRegionInsts] {
    $region removeInst $inst
  }
  odb::dbRegion_destroy $region
}
