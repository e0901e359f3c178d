source /opt/signoff/sdc.tcl

# clk_tx, from the DAC clock at the south centre
create_clock -name clk_tx -period 667.735 [get_ports clk_tx]
set_clock_uncertainty -setup 20.03 [get_clocks clk_tx]
set_clock_uncertainty -hold 8 [get_clocks clk_tx]

# hclk, the fabric clock at the north edge, asynchronous to clk_tx
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the SRAM has a typical view only, so its own delays take 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk_tx hclk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 3.0 [get_ports {dac*_data[*]}]
set_load 5.0 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp mac_tready sts_tready irq pwr_tx_req scan_out[*]}]

# crossings between clk_tx and hclk
# Gray pointers, synchronizer inputs, FIFO words and data held for a toggle or a command settle within one clk_tx period
set_max_delay -ignore_clock_latency -from [get_clocks clk_tx] -to [get_clocks hclk] 667.735
# the same bound into clk_tx, the faster clock
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_tx] 667.735
# asynchronous clocks have no phase, so no hold check applies between them
set_false_path -hold -from [get_clocks clk_tx] -to [get_clocks hclk]
# asynchronous clocks have no phase, so no hold check applies between them
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_tx]
# hresetn reaches the clk_tx synchronizer after its 1250 ps AHB budget, then gets one clk_tx period
set_max_delay -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk_tx] 1917.735

# power handshake and transmit reset
# The bound ends at the synchronizers. tx_resetn's other paths pass the
# redundant term of the synthesized test-mode bypass, which test_mode at 0
# holds off, so they are left untimed here and timed in shift mode.
set synchronizers [get_cells {u_power_ctrl.u_good_sync.first* u_tx_reset_sync.first* u_tx_reset_sync.second*}]
# pwr_tx_good and tx_resetn change at any time and pass synchronizers: bound to one clk_tx period
set_max_delay -from [get_ports {pwr_tx_good tx_resetn}] -to $synchronizers 667.735
# asynchronous inputs have no clock edge to hold against
set_false_path -hold -from [get_ports {pwr_tx_good tx_resetn}] -to $synchronizers
# pwr_tx_req goes to the PMIC, which samples it asynchronously: bound to one clk_tx period
set_max_delay -ignore_clock_latency -to [get_ports pwr_tx_req] 667.735
# the PMIC has no clock edge to hold against
set_false_path -hold -to [get_ports pwr_tx_req]

# DAC lanes, counted from the clock at the clk_tx pin through the tree
set_output_delay -clock clk_tx -max 300 [get_ports {dac*_data[*]}]
set_output_delay -clock clk_tx -min 0 [get_ports {dac*_data[*]}]

set fabric [at_mean_arrival hclk]

# AHB-Lite; hresetn is released on hclk and timed with the bus
set ahb_inputs [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# MAC stream
set_input_delay {*}$fabric -max 1000 [get_ports {mac_tdata[*] mac_tvalid mac_tlast}]
set_input_delay {*}$fabric -min 0 [get_ports {mac_tdata[*] mac_tvalid mac_tlast}]
set_output_delay {*}$fabric -max 1000 [get_ports mac_tready]
set_output_delay {*}$fabric -min 0 [get_ports mac_tready]

# STS keystream stream
set_input_delay {*}$fabric -max 1000 [get_ports {sts_tdata[*] sts_tvalid sts_tlast}]
set_input_delay {*}$fabric -min 0 [get_ports {sts_tdata[*] sts_tvalid sts_tlast}]
set_output_delay {*}$fabric -max 1000 [get_ports sts_tready]
set_output_delay {*}$fabric -min 0 [get_ports sts_tready]

# Scan ports carry nothing in operation. They are timed on their chains'
# clocks with 100 ps outside, so that no endpoint is left open and the flow
# repairs hold into each chain's first flop; shift mode gives their budgets.
set transmit [at_mean_arrival clk_tx]
set transmit_chains {}
for {set chain 0} {$chain < 34} {incr chain} {
  lappend transmit_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set transmit_scan_in [get_ports $transmit_chains -filter "direction == input"]
set transmit_scan_out [get_ports $transmit_chains -filter "direction == output"]
set_input_delay {*}$transmit -max 100 $transmit_scan_in
set_input_delay {*}$transmit -min 0 $transmit_scan_in
set_output_delay {*}$transmit -max 100 $transmit_scan_out
set_output_delay {*}$transmit -min 0 $transmit_scan_out
set_input_delay {*}$fabric -max 100 [get_ports {scan_in[34] scan_in[35]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[34] scan_in[35]}]
set_output_delay {*}$fabric -max 100 [get_ports {scan_out[34] scan_out[35]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[34] scan_out[35]}]
