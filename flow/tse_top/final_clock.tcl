foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
read_sdc constraints/tse_top.func.sdc
read_spef $::env(CHECK_SPEF)
set_propagated_clock [all_clocks]

source flow/tse_top/clock_report.tcl
report_checks -path_delay max -to [get_ports {dac*_data[*]}] -format full_clock_expanded -fields {fanout cap slew} -digits 1
