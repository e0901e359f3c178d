# A spoiled tile for check_flow: a constraint on a port that does not exist,
# a flop without its clock, a cell without its ground, an unrouted net, a
# negative slack and a router marker.
set block [ord::get_db_block]

set_output_delay -clock clk_tx 100 [get_ports samples_spare]

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm CLK] disconnect
    break
  }
}

foreach inst [$block getInsts] {
  if {[string match NAND2* [[$inst getMaster] getName]]} {
    [$inst findITerm VSS] disconnect
    break
  }
}

# the wire of one sample's net, a sample that misses its budget and a router marker
odb::dbWire_destroy [[[$block findBTerm {samples[3]}] getNet] getWire]
set_output_delay -clock clk_tx -max 650 [get_ports {samples[5]}]
set ::env(CHECK_DRC) "$::env(CHECK_DRC) tests/cases/flow_bad_route_drc.rpt"
