source /opt/signoff/sdc.tcl

# scan shift from the tester on both clock ports
create_clock -name clk_tx -period 10000 [get_ports clk_tx]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 300 [get_clocks {clk_tx hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk_tx hclk}]

# test_mode is held for the whole scan test: supply kept up, reset
# synchronizers bypassed, tiles' clamps open. scan_en is left free, so that
# this mode times the shift cycles (scan_en 1), the capture cycle (scan_en 0,
# every functional path on the shift clock) and the scan enable itself from
# its port to every SE pin.
set_case_analysis 1 [get_ports test_mode]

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
# The bounds start at registers and hresetn, not at a clock, because scan_en
# has a budget on both clocks and is no crossing. It stays timed into the scan
# enables of both clocks.
set transmit_starts [all_registers -clock clk_tx]
set fabric_starts [concat [all_registers -clock hclk] [get_ports hresetn]]
# no chain crosses between the clocks, and functional crossings keep their bound at the shift period
set_max_delay -ignore_clock_latency -from $transmit_starts -to [get_clocks hclk] 10000
# the same bound into clk_tx
set_max_delay -ignore_clock_latency -from $fabric_starts -to [get_clocks clk_tx] 10000
# the clocks stay asynchronous in shift, so no hold check applies between them
set_false_path -hold -from $transmit_starts -to [get_clocks hclk]
# the clocks stay asynchronous in shift, so no hold check applies between them
set_false_path -hold -from $fabric_starts -to [get_clocks clk_tx]

# power handshake and transmit reset
# test_mode bypasses the reset synchronizer and opens the clamps on the raw pwr_tx_good, and the tester holds both steady around every capture edge: bound to one shift period
set_max_delay -from [get_ports {pwr_tx_good tx_resetn}] 10000
# asynchronous inputs have no clock edge to hold against
set_false_path -hold -from [get_ports {pwr_tx_good tx_resetn}]
# pwr_tx_req is held high by test_mode in shift, so no path reaches it

set fabric [at_mean_arrival hclk]
set transmit [at_mean_arrival clk_tx]

# DAC lanes, counted from the clock at the clk_tx pin through the tree, as in
# operation
set_output_delay -clock clk_tx -max 300 [get_ports {dac*_data[*]}]
set_output_delay -clock clk_tx -min 0 [get_ports {dac*_data[*]}]

# fabric ports keep their functional budgets: AHB-Lite 1.25 ns, the streams 1.0 ns
set ahb_inputs [get_ports {hresetn ahb_h*} -filter "direction == input"]
set ahb_outputs [get_ports {ahb_h* irq} -filter "direction == output"]
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs
set stream_inputs [get_ports {mac_tdata[*] mac_tvalid mac_tlast sts_tdata[*] sts_tvalid sts_tlast}]
set stream_outputs [get_ports {mac_tready sts_tready}]
set_input_delay {*}$fabric -max 1000 $stream_inputs
set_input_delay {*}$fabric -min 0 $stream_inputs
set_output_delay {*}$fabric -max 1000 $stream_outputs
set_output_delay {*}$fabric -min 0 $stream_outputs

# scan chains: the tiles' and the top's first two on clk_tx, the top's last two on hclk
set transmit_chains {}
for {set chain 0} {$chain < 34} {incr chain} {
  lappend transmit_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_input_delay {*}$transmit -max 3000 [get_ports $transmit_chains -filter "direction == input"]
set_input_delay {*}$transmit -min 0 [get_ports $transmit_chains -filter "direction == input"]
set_output_delay {*}$transmit -max 3000 [get_ports $transmit_chains -filter "direction == output"]
set_output_delay {*}$transmit -min 0 [get_ports $transmit_chains -filter "direction == output"]
set_input_delay {*}$fabric -max 3000 [get_ports {scan_in[34] scan_in[35]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[34] scan_in[35]}]
set_output_delay {*}$fabric -max 3000 [get_ports {scan_out[34] scan_out[35]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[34] scan_out[35]}]
# scan_en reaches registers on both clocks: its budget on each
set_input_delay {*}$transmit -max 3000 [get_ports scan_en]
set_input_delay {*}$transmit -min 0 [get_ports scan_en]
set_input_delay {*}$fabric -max 3000 [get_ports scan_en] -add_delay
set_input_delay {*}$fabric -min 0 [get_ports scan_en] -add_delay
