source /opt/signoff/sdc.tcl

# clk_tx, gated in the top beside the tile's clock pin
create_clock -name clk_tx -period 667.735 [get_ports clk_tx]
set_clock_uncertainty -setup 20.03 [get_clocks clk_tx]
set_clock_uncertainty -hold 8 [get_clocks clk_tx]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk_tx]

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

set outside [at_mean_arrival clk_tx]

# broadcast register in the north strip to the input register
set_input_delay {*}$outside -max 350 [get_ports {tile_rst_n chip_* cfg_*}]
set_input_delay {*}$outside -min 0 [get_ports {tile_rst_n chip_* cfg_*}]

# output register to the clamp and the DAC register, whose clock is about 150 ps early
set_output_delay {*}$outside -max 380 [get_ports {samples[*]}]
set_output_delay {*}$outside -min 0 [get_ports {samples[*]}]

# scan ports, on the chains' own clock
# scan_en is held in operation and settles for many shift cycles before capture, so only shift mode times it
set_input_delay {*}$outside -max 350 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 380 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
