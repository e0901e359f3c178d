source flow/tse_top/macros.tcl
source $::env(TOP_PINS_TCL)
