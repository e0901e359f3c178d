# the top's power intent with a supply pin named by the name that synthesis gave its flop, which the RTL lacks
s/^connect_supply_net VDD_AO -ports VDD_AO$/connect_supply_net VDD_AO -ports {VDD_AO u_tx_reset_sync.first$_DFF_PN0_\/VDD}/
