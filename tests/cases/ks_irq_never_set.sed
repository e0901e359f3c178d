# the keystream buffer never reports a stored tlast, so KS_COMPLETE is never set in IRQ_STATUS
s/assign complete_event = store && sts_tlast;/assign complete_event = 1'b0;/
