add_global_connection -net VDD_AO -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_TX -inst_pattern {u_tile[0-7]} -pin_pattern {^VDD_TX$} -power
global_connect

# VDD_AO feeds the top's cells and SRAMs, VDD_TX only the tiles' own grids
set_voltage_domain -name CORE -power VDD_AO -ground VSS -secondary_power VDD_TX

source flow/tse_top/rows.tcl
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / $microns}]
set core_top [expr {[$core yMax] / $microns}]

define_pdn_grid -name top -voltage_domains CORE -pins M9

# rails and lower straps of the strip, the channels and the bands
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD_AO VSS}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD_AO VSS}
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0 -nets {VDD_AO VSS}

# M8 from south to north: one VDD_AO strap along each DAC band, VDD_TX and
# VSS over each tile row, VDD_AO and VSS over the strip; a count of straps
# counts pairs
proc band_strap {bottom top} {
  add_pdn_stripe -grid top -layer M8 -width 2.0 -pitch 20 -number_of_straps 1 -nets {VDD_AO} \
    -offset [expr {($bottom + $top) / 2 - $::core_bottom - 1.0}]
}
proc pairs {nets bottom height} {
  add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 2.0 -pitch 8.0 -nets $nets \
    -offset [expr {$bottom - $::core_bottom + 2.0}] -number_of_straps [expr {int($height / 8.0)}]
}
set ::core_bottom $core_bottom
lassign [strip_span] strip_bottom strip_top
foreach row [tile_rows] {
  set tile_bottom [expr {[dict get $row bottom] / $microns}]
  set tile_top [expr {[dict get $row top] / $microns}]
  if {[dict get $row edge] eq "south"} {
    band_strap $core_bottom $tile_bottom
    pairs {VDD_TX VSS} $tile_bottom [expr {$tile_top - $tile_bottom - 3.0}]
    pairs {VDD_AO VSS} $tile_top [expr {$strip_top / $microns - $tile_top - 2.0}]
  } else {
    pairs {VDD_TX VSS} $tile_bottom [expr {$tile_top - $tile_bottom - 3.0}]
    band_strap $tile_top $core_top
  }
}

# M9 across the whole die: VDD_AO every 20 um for the band, between VDD_TX and
# VSS. M8 and M9 straps are 2 um wide, the most that the layers take, and M8
# pairs stand 8 um apart, because 1.6 um straps and pairs 11.2 um apart
# dropped 2.0% on VDD_TX at the die's east end.
add_pdn_stripe -grid top -layer M9 -width 2.0 -pitch 20 -offset 2.0 -nets {VDD_TX VDD_AO VSS}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's default M6-M7 and M8-M9 via arrays break the cut spacing rules
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles: M7 straps on their M6 supply pins
define_pdn_grid -name tiles -macro -cells tse_tile -voltage_domains CORE -halo 0
add_pdn_stripe -grid tiles -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0 -nets {VDD_TX VSS}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tiles -layers {M7 M8}

# SRAMs: their M4 supply pins meet the core's M5 straps
define_pdn_grid -name memories -macro -cells fakeram_256x64 -voltage_domains CORE -halo 1.0
add_pdn_connect -grid memories -layers {M4 M5}
