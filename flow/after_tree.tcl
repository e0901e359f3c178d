# Port delays count from the mean clock arrival once the tree stands, so the
# constraints are read again before the repair.
set ::clock_tree_built 1
if {[info exists ::env(CLOCK_BALANCE_TCL)]} {
  source $::env(CLOCK_BALANCE_TCL)
}
read_sdc $::env(LEVEL_SDC)
if {[info exists ::env(SCAN_SDC)]} {
  read_sdc $::env(SCAN_SDC)
}
estimate_parasitics -placement
if {[info exists ::env(KEEP_NETS_TCL)]} {
  source $::env(KEEP_NETS_TCL)
}

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
if {[info exists ::env(CLOCK_REPORT_TCL)]} {
  source $::env(CLOCK_REPORT_TCL)
}

if {[info exists ::env(SPARE_TARGETS_TCL)]} {
  source flow/spares.tcl
}
