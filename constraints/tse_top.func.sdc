# scan shifting off in operation
set_case_analysis 0 [get_ports scan_en]
# test mode off in operation: supply follows pwr_tx_req, reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]

source constraints/tse_top.sdc
