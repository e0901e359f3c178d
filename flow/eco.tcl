# A database that misses nothing passes through unchanged, with the base
# route's DRC report beside it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb ../base/6_final.sdc
file mkdir $::env(REPORTS_DIR)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
if {[info exists ::env(SCAN_SDC)]} {
  read_sdc $::env(SCAN_SDC)
}
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/../base/6_final.spef
}

proc misses {} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set report $::env(REPORTS_DIR)/eco_limits.rpt
  report_check_types -max_slew -max_capacitance -violators > $report
  set stream [open $report]
  set limits [regexp -all {\(VIOLATED\)} [read $stream]]
  close $stream
  puts [format "eco: worst setup slack %.1f ps, worst hold slack %.1f ps, %d slew and load misses" $setup $hold $limits]
  expr {$setup < 0 || $hold < 0 || $limits > 0}
}

if {[misses]} {
  # where each cell stood, to find the nets that the repair touched
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  remove_fillers
  global_route -start_incremental

  repair_design_helper
  repair_timing_helper

  # On the worst late path to each port of ECO_PORTS, each two buffers in a
  # row, the first of which drives only the second, become two inverters,
  # which take less time. These are long paths across the die, which the
  # flow reads about 35 ps later than sign-off does, because it derates the
  # clock path of the ports' reference, so repair buffers them without gain.
  if {[info exists ::env(ECO_PORTS)]} {
    set swapped {}
    foreach port $::env(ECO_PORTS) {
      set cells {}
      foreach end [find_timing_paths -to [get_ports $port] -path_delay max] {
        foreach point [get_property $end points] {
          set pin [get_property $point pin]
          if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
          lappend cells [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        }
      }
      for {set index 0} {$index < [llength $cells] - 1} {incr index} {
        set first [lindex $cells $index]
        set second [lindex $cells $index+1]
        if {$first in $swapped || $second in $swapped} continue
        if {![string match BUF* [[$first getMaster] getName]] || ![string match BUF* [[$second getMaster] getName]]} continue
        if {[llength [[[$first findITerm Y] getNet] getITerms]] != 2} continue
        foreach inst [list $first $second] {
          regexp {_(ASAP7_75t_.*)$} [[$inst getMaster] getName] -> flavour
          puts "eco: [$inst getName] on the path to $port, [[$inst getMaster] getName] to INVx6_$flavour"
          $inst swapMaster [[ord::get_db] findMaster INVx6_$flavour]
          lappend swapped $inst
        }
        incr index
      }
    }
    estimate_parasitics -global_routing
  }

  detailed_placement
  check_placement -verbose

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco: [dict size $touched] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
  check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
} else {
  file copy -force [file dirname $::env(REPORTS_DIR)]/base/5_route_drc.rpt $::env(REPORTS_DIR)/5_route_drc.rpt
}

# RTL names that the UPF needs are given only here, because the tree and the
# repairs before this stage rebuild the nets that carry them.
if {[info exists ::env(ECO_NAMES_TCL)]} {
  source $::env(ECO_NAMES_TCL)
}

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
