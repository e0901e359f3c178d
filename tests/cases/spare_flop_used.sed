# the first spare flop takes a functional net on D, as a change would
0,/\.D(spare_g[0-9]*_tie)/s/\.D(spare_g\([0-9]*\)_tie)/.D(ahb_hwdata[0])/
