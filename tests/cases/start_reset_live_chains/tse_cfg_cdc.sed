# the configuration crossing of release 1.1: packet_chains reads the live CHAINS register at start_pop
s/^\(  input  logic \[DELAY_BITS\*NUM_CHAINS-1:0\] delays,\)$/\1\n  input  logic [NUM_CHAINS-1:0] chains,/
s/packet_chains <= held_data\[NUM_CHAINS-1:0\];/packet_chains <= chains;/
