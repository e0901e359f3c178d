set netlists $::env(CHECK_NETLISTS)
set out $::env(CHECK_OUT)
set limit 0.15

# 85% of release 1.1's 101.785 mW
set workload_limit_mw 86.5

foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_verilog $netlists/tse_tile.v
read_verilog $netlists/tse_top.v
link_design tse_top
for {set chain 0} {$chain < 8} {incr chain} {
  if {![llength [get_cells -quiet u_tile$chain/*]]} {
    puts "FAIL u_tile$chain has no cells"
    exit 1
  }
}
read_sdc constraints/tse_top.func.sdc
read_spef $netlists/tse_top.spef
for {set chain 0} {$chain < 8} {incr chain} {
  read_spef -path u_tile$chain $netlists/tse_tile.spef
}

# The SRAMs fall in the macro group, so the standard cells are the total
# less the macros and pads.
proc group_total {text group} {
  if {![regexp "\"$group\": \{\[^\}\]*\"total\": (\[-+.0-9eE\]+)" $text -> value]} {
    puts "FAIL the power report has no total for $group"
    exit 1
  }
  return $value
}

foreach run {idle workload} {
  read_saif -scope tse_tb/dut $out/$run.pins.saif
  report_power -format json -digits 5 > $out/$run.power.json
  set stream [open $out/$run.power.json]
  set text [read $stream]
  close $stream
  set cells($run) [expr {[group_total $text Total] - [group_total $text Macro] - [group_total $text Pad]}]
  puts [format "%-8s standard-cell power %8.3f mW, SRAMs %6.3f mW" $run [expr {1e3 * $cells($run)}] [expr {1e3 * [group_total $text Macro]}]]
}

if {$cells(workload) <= 0} {
  puts "FAIL the workload has no standard-cell power"
  exit 1
}
set workload_mw [expr {1e3 * $cells(workload)}]
puts [format "workload power: %.3f mW of standard-cell power, the limit is %.1f mW" $workload_mw $workload_limit_mw]
if {$workload_mw > $workload_limit_mw} {
  puts "FAIL workload power above the limit"
  exit 1
}
set ratio [expr {$cells(idle) / $cells(workload)}]
puts [format "idle power: %.1f%% of the workload's standard-cell power, the limit is %.0f%%" [expr {100 * $ratio}] [expr {100 * $limit}]]
if {$ratio > $limit} {
  puts "FAIL idle power above the limit"
  exit 1
}
puts "check_power: pass"
