source flow/tse_top/macros.tcl
source flow/tse_top/pins.tcl
source flow/tse_top/clamp_net.tcl
