s/coef_valid & {NUM_CHAINS{tiles_ready}}, /coef_valid, /
