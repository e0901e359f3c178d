# irq follows KS_COMPLETE whatever IRQ_ENABLE bit 10 holds
s/assign irq = |(irq_status & irq_enable);/assign irq = |(irq_status \& (irq_enable | 11'h400));/
