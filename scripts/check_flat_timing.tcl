set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set netlists $::env(CHECK_NETLISTS)
set failures 0

proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_verilog $netlists/tse_tile.v
read_verilog $netlists/tse_top.v
link_design tse_top

# a tile that failed to link would time as an empty box
for {set chain 0} {$chain < 8} {incr chain} {
  if {![llength [get_cells -quiet u_tile$chain/*]]} {
    puts "FAIL u_tile$chain has no cells"
    exit 1
  }
}

# Once the trees are built, the port budgets count from the mean clock
# arrival, which the constraints take from a register clock pin, and which is
# given to them again here as a number once the parasitics are in.
set propagated [expr {$::env(CHECK_CLOCK_TREE) eq "propagated"}]
set ::clock_tree_built $propagated
source scripts/port_reference.tcl
read_sdc constraints/tse_top.$mode.sdc
read_spef $netlists/tse_top.spef
for {set chain 0} {$chain < 8} {incr chain} {
  read_spef -path u_tile$chain $netlists/tse_tile.spef
}
if {$propagated} {
  set_propagated_clock [all_clocks]
  port_delays_from_mean
}
if {[info exists ::env(CHECK_SPOIL)]} {
  source $::env(CHECK_SPOIL)
}

proc worst {paths} {
  if {![llength $paths]} { return "none" }
  format %.1f [get_property [lindex $paths 0] slack]
}

# every path, then the paths that cross a tile's border
foreach {check delay} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
  if {![llength $path]} {
    fail "$mode $corner: no $check path"
    set $check none
    continue
  }
  set $check [format %.1f [get_property $path slack]]
  if {[get_property $path slack] < 0} {
    fail [format "%s %s: %s slack %.1f ps from %s to %s" $mode $corner $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
puts [format "%-9s %-4s all paths           setup %8s  hold %8s" $mode $corner $setup $hold]

set inputs [get_pins {u_tile*/chip_* u_tile*/cfg_* u_tile*/tile_rst_n}]
set outputs [get_pins {u_tile*/samples*}]
foreach {name pins} [list "broadcast to tile" $inputs "tile to clamp" $outputs] {
  set late [worst [find_timing_paths -through $pins -path_delay max]]
  set early [worst [find_timing_paths -through $pins -path_delay min]]
  puts [format "%-9s %-4s %-19s setup %8s  hold %8s" $mode $corner $name $late $early]
}

# clock arrival at each DAC row against the tile registers that launch into it
proc late_arrivals {pins} {
  lmap pin $pins { get_property $pin arrival_max_rise }
}

proc span {values} {
  format "%6.1f to %6.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

if {!$propagated} {
  puts [format "%-9s %-4s clock arrivals      not reported, the clocks are ideal before the tree" $mode $corner]
} else {
  for {set chain 0} {$chain < 8} {incr chain} {
    set row [get_pins -of_objects [get_cells "g_chain\\\[$chain\\\].u_clamp.dac_data*"] -filter "name == CLK"]
    set launch {}
    foreach path [find_timing_paths -through [get_pins "u_tile$chain/samples*"] -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
      lappend launch [get_pins -of_objects [get_cells -of_objects [get_property $path startpoint]] -filter "name == CLK"]
    }
    if {![llength $row] || ![llength $launch]} {
      if {$mode eq "func"} { fail "chain $chain: no DAC register or no path from the tile" }
      continue
    }
    set row [late_arrivals $row]
    set launch [late_arrivals $launch]
    puts [format "%-9s %-4s chain %d clock       DAC row %s  tile registers %s  tile after row %6.1f" \
      $mode $corner $chain [span $row] [span $launch] [expr {[mean $launch] - [mean $row]}]]
  }
}

if {$failures} {
  puts "check_flat_timing $mode $corner: $failures failures"
  exit 1
}
puts "check_flat_timing $mode $corner: pass"
