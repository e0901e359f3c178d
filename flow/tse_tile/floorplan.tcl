source flow/scan_replace.tcl
source flow/tse_tile/lanes.tcl
