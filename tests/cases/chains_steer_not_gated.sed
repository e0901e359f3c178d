# the broadcast registers follow the chips also for a chain left out of the packet
s/if (!chain_enable\[chain\]) begin/if (1'b0) begin/
