source flow/tse_top/macros.tcl
source flow/tse_top/pins.tcl
