s/if (!good && settled) begin/if (!good) begin/
