# The tile's power intent with a supply port that the tile does not have.

upf_version 2.1

# supplies
create_supply_port VDD_TX -direction in
create_supply_port VSS -direction in
create_supply_port VDD_AO -direction in

create_supply_net VDD_TX
create_supply_net VSS

connect_supply_net VDD_TX -ports VDD_TX
connect_supply_net VSS -ports VSS

create_supply_set SS_TX -function {power VDD_TX} -function {ground VSS}

# domain
# The outputs are clamped in the parent, so the tile has no isolation
# strategy of its own.
create_power_domain PD_TILE -elements {.} -supply {primary SS_TX}

# power states
add_port_state VDD_TX -state {ON 0.63 0.70 0.77} -state {OFF off}
add_port_state VSS -state {GND 0}

create_pst TILE_PST -supplies {VDD_TX VSS}
add_pst_state TILE_ON -pst TILE_PST -state {ON GND}
add_pst_state TILE_OFF -pst TILE_PST -state {OFF GND}

# no retention and no level shifters
# The coefficients and offsets are lost with VDD_TX and are written again by
# firmware. VDD_TX is at the voltage of the parent's supply.
set_retention NO_RETENTION -domain PD_TILE -no_retention
set_level_shifter NO_SHIFT -domain PD_TILE -applies_to both -no_shift
