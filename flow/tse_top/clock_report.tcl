# With several corners loaded, the arrivals are the latest, those of the slow one.
source flow/tse_top/rows.tcl

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc arrivals {pins} {
  lmap pin $pins { get_property $pin arrival_max_rise }
}

# the DAC registers of some chains, their arrivals sorted
proc dac_arrivals {chains} {
  set pattern [format {g_chain\[[%s]\]\.u_clamp\.dac_data\[[0-9]+\].*} [join $chains {}]]
  lsort -real [arrivals [get_pins -of_objects [get_cells -regexp $pattern] -filter "name == CLK"]]
}

proc dac_line {label dac} {
  set dac_mean [mean $dac]
  puts [format "%s: %d registers, insertion %.1f to %.1f ps, mean %.1f ps, spread %.1f to +%.1f ps" \
    $label [llength $dac] [lindex $dac 0] [lindex $dac end] $dac_mean \
    [expr {[lindex $dac 0] - $dac_mean}] [expr {[lindex $dac end] - $dac_mean}]]
}

dac_line "dac row" [dac_arrivals {0 1 2 3 4 5 6 7}]
set rows [tile_rows]
if {[llength $rows] > 1} {
  foreach row $rows {
    dac_line "dac row [dict get $row edge]" [dac_arrivals [dict get $row chains]]
  }
}

set view [open $::env(TILE_VIEWS)/tse_tile_slow.lib]
regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)} [read $view] -> internal
close $view
set tile_pins [get_pins -regexp {u_tile[0-7]/clk_tx}]
set tiles [lmap time [arrivals $tile_pins] { expr {$time + $internal} }]
puts [format "tile registers: pin arrival plus %.1f ps, %.1f to %.1f ps, mean %.1f ps" \
  $internal [tcl::mathfunc::min {*}$tiles] [tcl::mathfunc::max {*}$tiles] [mean $tiles]]

set north {}
foreach pin [all_registers -clock clk_tx -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [regexp {u_clamp} [get_full_name $cell]]} continue
  lappend north [get_property $pin arrival_max_rise]
}
puts [format "strip clk_tx: %d registers, %.1f to %.1f ps, mean %.1f ps" \
  [llength $north] [tcl::mathfunc::min {*}$north] [tcl::mathfunc::max {*}$north] [mean $north]]
