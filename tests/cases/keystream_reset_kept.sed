# the word count and KS_COMPLETE clear with the clk_tx side's reset only, so hresetn keeps a cut keystream's words
s/if (!crossing_rst_n || push_last || overrun) begin/if (tx_down || push_last || overrun) begin/
