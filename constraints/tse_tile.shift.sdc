source /opt/signoff/sdc.tcl

# scan shift from the tester on the clk_tx port
create_clock -name clk_tx -period 10000 [get_ports clk_tx]
set_clock_uncertainty -setup 300 [get_clocks clk_tx]
set_clock_uncertainty -hold 8 [get_clocks clk_tx]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk_tx]

# scan_en is left free, so that this mode times the shift cycles
# (scan_en 1), the capture cycle (scan_en 0) and the scan enable itself from
# its port to every SE pin, all on the shift clock

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set tile_inputs [get_ports {tile_rst_n chip_* cfg_* scan_en scan_in[*]}]
set tile_outputs [get_ports {samples[*] scan_out[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $tile_inputs
set_load 2.0 $tile_outputs

# every port gets 40% of the shift period outside the tile
set outside [at_mean_arrival clk_tx]
set_input_delay {*}$outside -max 4000 $tile_inputs
set_input_delay {*}$outside -min 0 $tile_inputs
set_output_delay {*}$outside -max 4000 $tile_outputs
set_output_delay {*}$outside -min 0 $tile_outputs
