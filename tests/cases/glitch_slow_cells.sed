# every cell arc 30 to 300 ps slower, so that no path settles within the clk_tx period
/IOPATH/s/\([(:]\)\([0-9]\)/\13\2/g
