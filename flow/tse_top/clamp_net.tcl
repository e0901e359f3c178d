# The UPF names the clamp enable by its RTL name, which synthesis does not
# keep, so the net gets it back here: the root, behind buffers, of the enable
# input of the clamp that drives scan_out[0].
set block [ord::get_db_block]

proc clamp_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clamp_root {net} {
  while {1} {
    set driver [clamp_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set clamp_output [clamp_driver [clamp_root [[$block findBTerm "scan_out\[0\]"] getNet]]]
if {$clamp_output eq "NULL"} {
  utl::error FLW 71 "scan_out\[0\] has no driving cell"
}
set clamp [$clamp_output getInst]
set enable NULL
foreach iterm [$clamp getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
    continue
  }
  set net [clamp_root [$iterm getNet]]
  set source [clamp_driver $net]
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
