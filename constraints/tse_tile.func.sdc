# scan shifting off in operation
set_case_analysis 0 [get_ports scan_en]

source constraints/tse_tile.sdc
