source /opt/signoff/sdc.tcl

# scan_en in the layout flow
# Shift mode leaves scan_en free and times it on the shift clock, while the
# flow times every clock at its operating period. The flow therefore gets
# only the hold bound of scan_en into every SE pin and tile scan_en pin, and
# its setup, which the tiles' SE networks (990 ps at SS) could never meet at
# 667 ps, is left to shift mode.
set transmit [at_mean_arrival clk_tx]
set fabric [at_mean_arrival hclk]
set_input_delay {*}$transmit -max 100 [get_ports scan_en]
# In shift the two clocks are related, and scan_en's budget counts from
# hclk's mean arrival too, which is about 90 ps at FF ahead of clk_tx's. The
# flow times the clocks as unrelated, so the clk_tx bound starts 120 ps early
# to give the hold repair the hclk-referenced launch into clk_tx registers.
set_input_delay {*}$transmit -min -120 [get_ports scan_en]
set_input_delay {*}$fabric -max 100 [get_ports scan_en] -add_delay
set_input_delay {*}$fabric -min 0 [get_ports scan_en] -add_delay
# scan_en is static in operation and settles for many shift cycles before capture
set_false_path -setup -from [get_ports scan_en]
