# A spoiled case for the flat timing check: the cells of u_tile5 are taken
# three times slower than their library says.
set_timing_derate -late -cell_delay 3.0 [get_cells u_tile5/*]
