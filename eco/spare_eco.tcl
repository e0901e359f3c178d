# Metal-only ECO on the base top's final database: the edit table rewires
# spare cells and the points that the change cuts, and only the nets whose
# pins changed are routed again. No cell is added, moved, resized or
# removed, and the fill stays.
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../eco/6_final.odb ../eco/6_final.sdc
file mkdir $::env(REPORTS_DIR)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
read_sdc $::env(SCAN_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/../eco/6_final.spef
}
puts [format "spare eco: start: worst setup slack %.1f ps, worst hold slack %.1f ps" [worst_slack -max] [worst_slack -min]]

set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

proc find_pin {name pin_name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error ECO 1 "no instance $name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    utl::error ECO 2 "$name has no pin $pin_name"
  }
  return $iterm
}

# edits
global_route -start_incremental
set touched [dict create]
set created 0
set stream [open $::env(ECO_EDITS)]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  set fields [regexp -all -inline {\S+} $line]
  set action [lindex $fields 0]
  set iterm [find_pin [lindex $fields 1] [lindex $fields 2]]
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  switch -- $action {
    disconnect {
      if {[llength $fields] != 3} {
        utl::error ECO 3 "unreadable edit: $line"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        utl::error ECO 4 "[lindex $fields 1]/[lindex $fields 2] is not connected"
      }
      dict set touched [$net getName] $net
      set net_kept [$net isDoNotTouch]
      $net setDoNotTouch 0
      $iterm disconnect
      $net setDoNotTouch $net_kept
    }
    connect {
      if {[llength $fields] != 4} {
        utl::error ECO 3 "unreadable edit: $line"
      }
      if {[$iterm getNet] ne "NULL"} {
        utl::error ECO 5 "[lindex $fields 1]/[lindex $fields 2] is still connected"
      }
      set net [$block findNet [lindex $fields 3]]
      if {$net eq "NULL"} {
        if {![string match eco_ks_* [lindex $fields 3]]} {
          utl::error ECO 6 "no net [lindex $fields 3]"
        }
        set net [odb::dbNet_create $block [lindex $fields 3]]
        incr created
      }
      dict set touched [$net getName] $net
      $iterm connect $net
    }
    default {
      utl::error ECO 3 "unreadable edit: $line"
    }
  }
  $inst setDoNotTouch $kept
}
close $stream

# every start cell where it was, as it was
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    utl::error ECO 7 "$name was added"
  }
  if {[dict get $start $name] ne [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]} {
    utl::error ECO 8 "$name moved or changed"
  }
}
if {[dict size $start] != [llength [$block getInsts]]} {
  utl::error ECO 9 "cells were removed"
}

# only the touched nets are routed again
set report [open $::env(REPORTS_DIR)/eco_nets.txt w]
dict for {name net} $touched {
  puts $report $name
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
close $report
puts "spare eco: [dict size $touched] nets to route again, $created of them new"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
global_connect

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
