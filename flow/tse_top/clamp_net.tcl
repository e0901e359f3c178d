# The UPF names the clamp enable by its RTL name, which synthesis does not
# keep, so the net gets it back here: the root, behind buffers, of the enable
# input of the clamp that drives scan_out[0].
source flow/tse_top/nets.tcl
set block [ord::get_db_block]

set clamp_output [net_driver [net_behind [[$block findBTerm "scan_out\[0\]"] getNet] {^BUF}]]
if {$clamp_output eq "NULL"} {
  utl::error FLW 71 "scan_out\[0\] has no driving cell"
}
set clamp [$clamp_output getInst]
set enable NULL
foreach iterm [$clamp getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
    continue
  }
  set net [net_behind [$iterm getNet] {^BUF}]
  set source [net_driver $net]
  if {$source ne "NULL" && ![[[$source getInst] getMaster] isBlock]} {
    if {$enable ne "NULL"} {
      utl::error FLW 72 "[$clamp getName] has two inputs that no tile drives"
    }
    set enable $net
  }
}
if {$enable eq "NULL"} {
  utl::error FLW 73 "no clamp enable found at [$clamp getName]"
}
if {[$block findNet tile_clamp_open] ne "NULL" && [$block findNet tile_clamp_open] ne $enable} {
  utl::error FLW 74 "a net tile_clamp_open exists already"
}
puts "clamp enable: [$enable getName] at [$clamp getName] ([[$clamp getMaster] getName]), [llength [$enable getITerms]] pins, named tile_clamp_open"
$enable rename tile_clamp_open
