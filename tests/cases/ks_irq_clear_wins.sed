# a clearing write of KS_COMPLETE wins over the tlast at the same edge
s/irq_status <= (irq_status & ~irq_clear) | irq_events;/irq_status <= ((irq_status \& ~irq_clear) | irq_events) \& ~(irq_clear \& 11'h400);/
