# the top's func constraints with a false path between clk_tx registers and a pin that the netlist lacks
set_false_path -from [get_cells {u_sequencer.count[0]*}] -to [get_clocks clk_tx]
set_max_delay -from [get_ports tx_resetn] -to [get_pins u_no_such_unit/D] 667.735
