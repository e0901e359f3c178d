# the dac rows clocked through every packet, also where it leaves their chain out
s/assign dac_chain_enable\[c\] = dac_clock_enable && (packet_chains\[c\] || !packet_open);/assign dac_chain_enable[c] = dac_clock_enable;/
