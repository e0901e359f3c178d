# the dac rows cleared only while hresetn is seen, not through the drain of the packet that it aborted
s/      \.clear(dac_clear_all),/      .clear(!tx_rst_n || hclk_down),/
