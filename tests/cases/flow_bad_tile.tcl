# A spoiled tile for check_flow: a constraint on a port that does not exist,
# a flop without its clock and a cell without its ground.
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
