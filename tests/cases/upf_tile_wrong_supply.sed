# the tile's power intent with a supply port that the tile does not have
/^create_supply_port VSS /i create_supply_port VDD_AO -direction in
