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

# the plan's insertion budget of the DAC rows at SS
set worst [lindex [dac_arrivals {0 1 2 3 4 5 6 7}] end]
if {$worst > $::env(DAC_INSERTION_PS)} {
  puts [format "FAIL dac row: insertion up to %.1f ps, over the budget of %s ps" $worst $::env(DAC_INSERTION_PS)]
  exit 1
}
puts [format "dac row budget: insertion up to %.1f ps within %s ps" $worst $::env(DAC_INSERTION_PS)]
