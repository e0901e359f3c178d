set netlists $::env(CHECK_NETLISTS)
set out $::env(CHECK_OUT)
set breakdown build/power_breakdown
if {[info exists ::env(BREAKDOWN_OUT)]} {
  set breakdown $::env(BREAKDOWN_OUT)
}
file mkdir $breakdown
set started [clock milliseconds]

# the power check's design and workload
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_verilog $netlists/tse_tile.v
read_verilog $netlists/tse_top.v
link_design tse_top
read_sdc constraints/tse_top.func.sdc
read_spef $netlists/tse_top.spef
for {set chain 0} {$chain < 8} {incr chain} {
  read_spef -path u_tile$chain $netlists/tse_tile.spef
}
read_saif -scope tse_tb/dut $out/workload.pins.saif

# the tool's own groups, against which the table is summed
report_power -format json -digits 8 > $breakdown/groups.json

# every leaf cell, one level at a time
set levels [list top [get_cells -filter "is_hierarchical == false" *]]
for {set chain 0} {$chain < 8} {incr chain} {
  lappend levels u_tile$chain [get_cells u_tile$chain/*]
}

set table [open $breakdown/instances.tsv w]
puts $table "level\tinstance\tcell\tinternal\tswitching\tleakage\ttotal"
set count 0
foreach {level cells} $levels {
  set masters [dict create]
  foreach cell $cells {
    dict set masters [get_full_name $cell] [get_property $cell ref_name]
  }

  # The text report escapes brackets in names, so the backslashes are
  # dropped to match the names of the netlist.
  set report $breakdown/$level.power.txt
  report_power -instances $cells -digits 8 > $report
  set stream [open $report]
  set rows 0
  while {[gets $stream line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 0]]} {
      continue
    }
    lassign $fields internal switching leakage total name
    set name [string map {\\ {}} $name]
    if {![dict exists $masters $name]} {
      puts "FAIL $level: $name is in the report but not in the design"
      exit 1
    }
    puts $table "$level\t$name\t[dict get $masters $name]\t$internal\t$switching\t$leakage\t$total"
    incr rows
  }
  close $stream
  file delete $report
  if {$rows != [dict size $masters]} {
    puts "FAIL $level: [dict size $masters] cells, $rows in the power report"
    exit 1
  }
  puts "$level: $rows cells"
  incr count $rows
}
close $table

puts [format "power_breakdown: %d cells in %.1f s" $count [expr {([clock milliseconds] - $started) / 1e3}]]
