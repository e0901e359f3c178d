# hresetn clears every bit of IRQ_STATUS but KS_COMPLETE
s/^      irq_status <= '0;$/      irq_status <= irq_status \& 11'h400;/
