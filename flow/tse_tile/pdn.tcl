add_global_connection -net VDD_TX -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD_TX -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins M6

# rails
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins

# one M5 pair down the middle of each lane column, over its adder tree
set block [ord::get_db_block]
set lane_width [expr {[[$block getCoreArea] dx] / double([$block getDbUnitsPerMicron]) / 16}]
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch $lane_width \
  -offset [expr {$lane_width / 2 - 0.156}]

# M6 straps are the supply pins that the top joins from M7
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
