s/end else if (tile_hold\[c\] != 3'd0) begin/end else if ((c == 5 ? {1'b0, tile_hold[c][1:0]} : tile_hold[c]) != 3'd0) begin/
