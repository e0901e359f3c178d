# every packet takes all eight chains, whatever CHAINS holds
s/packet_chains <= held_data\[NUM_CHAINS-1:0\];/packet_chains <= '1;/
