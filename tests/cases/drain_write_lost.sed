# a coefficient write that reaches the tile with a chip in its window never enters the bank
s/assign coefficient_write = cfg_valid_q && !cfg_offset_q && cfg_phase_q < 6'(NUM_PHASES);/assign coefficient_write = cfg_valid_q \&\& !cfg_offset_q \&\& cfg_phase_q < 6'(NUM_PHASES) \&\& window_positive[0] == '0 \&\& window_negative[0] == '0;/
