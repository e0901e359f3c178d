# every packet takes all eight chains, whatever CHAINS holds
s/packet_chains <= chains;/packet_chains <= '1;/
