# The UPF names the clamp enable by its RTL name, which synthesis does not
# keep, so the net gets it back here.
source flow/tse_top/nets.tcl
set block [ord::get_db_block]

lassign [clamp_enable $block] enable clamp
if {[$block findNet tile_clamp_open] ne "NULL" && [$block findNet tile_clamp_open] ne $enable} {
  utl::error FLW 74 "a net tile_clamp_open exists already"
}
puts "clamp enable: [$enable getName] at [$clamp getName] ([[$clamp getMaster] getName]), [llength [$enable getITerms]] pins, named tile_clamp_open"
$enable rename tile_clamp_open
