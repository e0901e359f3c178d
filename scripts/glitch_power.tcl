set out $::env(GLITCH_OUT)

foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_verilog $::env(GLITCH_NETLIST)
link_design tse_tile
read_sdc constraints/tse_tile.func.sdc
read_spef $::env(GLITCH_SPEF)

set cells [get_cells *]
set masters [dict create]
foreach cell $cells {
  dict set masters [get_full_name $cell] [get_property $cell ref_name]
}

# each replay's power by cell, with the tool's own total beside it
foreach run $::env(GLITCH_RUNS) {
  read_saif -scope glitch_replay_tb/dut $out/$run.pins.saif
  report_power -format json -digits 8 > $out/$run.power.json

  # The text report escapes brackets in names, so the backslashes are
  # dropped to match the names of the netlist.
  report_power -instances $cells -digits 8 > $out/$run.cells.txt
  set stream [open $out/$run.cells.txt]
  set table [open $out/$run.power.tsv w]
  puts $table "instance\tcell\tinternal\tswitching\tleakage\ttotal"
  set rows 0
  while {[gets $stream line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 0]]} {
      continue
    }
    lassign $fields internal switching leakage total name
    set name [string map {\\ {}} $name]
    if {![dict exists $masters $name]} {
      puts "FAIL $run: $name is in the power report but not in the netlist"
      exit 1
    }
    puts $table "$name\t[dict get $masters $name]\t$internal\t$switching\t$leakage\t$total"
    incr rows
  }
  close $stream
  close $table
  file delete $out/$run.cells.txt
  if {$rows != [dict size $masters]} {
    puts "FAIL $run: [dict size $masters] cells, $rows in the power report"
    exit 1
  }
  puts "$run: $rows cells"
}
puts "glitch_power: [llength $::env(GLITCH_RUNS)] runs"
