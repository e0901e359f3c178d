upf_version 2.1

# supplies
create_supply_port VDD_AO -direction in
create_supply_port VDD_TX -direction in
create_supply_port VSS -direction in

create_supply_net VDD_AO
create_supply_net VDD_TX
create_supply_net VSS

connect_supply_net VDD_AO -ports VDD_AO
connect_supply_net VDD_TX -ports VDD_TX
connect_supply_net VSS -ports VSS

create_supply_set SS_AO -function {power VDD_AO} -function {ground VSS}
create_supply_set SS_TX -function {power VDD_TX} -function {ground VSS}

# domains
create_power_domain PD_TOP -elements {.} -supply {primary SS_AO}
foreach tile {0 1 2 3 4 5 6 7} {
  create_power_domain PD_TILE$tile -elements u_tile$tile -supply {primary SS_TX}
}

# power states
# The voltages are those of the SS, TT and FF libraries. Both rails have the
# same range.
add_port_state VDD_AO -state {ON 0.63 0.70 0.77}
add_port_state VDD_TX -state {ON 0.63 0.70 0.77} -state {OFF off}
add_port_state VSS -state {GND 0}

create_pst TSE_PST -supplies {VDD_AO VDD_TX VSS}
add_pst_state ALL_ON -pst TSE_PST -state {ON ON GND}
add_pst_state TILES_OFF -pst TSE_PST -state {ON OFF GND}

# tile output clamps
# The clamps are the AND gates of tse_iso_clamp, which the netlist already
# holds, in any size that timing repair may give them. The layout flow never
# reads this file, so no cell is inserted.
# tile_clamp_open is the top-level net of the RTL that is high while the
# clamps are open (the complement of isolation_enable). The top's last
# layout stage gives the routed net this name, so the file names no net that
# synthesis made up. Synthesis merged the DAC register's clear into the enable of the
# sample clamps, which therefore take tile_clamp_open through an AND gate,
# while the scan output clamps take it through buffers.
foreach tile {0 1 2 3 4 5 6 7} {
  set_isolation ISO_TILE$tile -domain PD_TILE$tile -applies_to outputs -clamp_value 0 \
    -isolation_signal tile_clamp_open -isolation_sense low -location parent -isolation_supply_set SS_AO
  use_interface_cell CLAMP_TILE$tile -domain PD_TILE$tile -strategy ISO_TILE$tile \
    -lib_cells {AND2x2_ASAP7_75t_L AND2x4_ASAP7_75t_L AND2x6_ASAP7_75t_L AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_SL AND2x6_ASAP7_75t_SL}
}

# no retention and no level shifters
# The coefficients and offsets are lost with VDD_TX and are written again by
# firmware. Both rails are at the same voltage.
foreach tile {0 1 2 3 4 5 6 7} {
  set_retention NO_RETENTION_TILE$tile -domain PD_TILE$tile -no_retention
  set_level_shifter NO_SHIFT_TILE$tile -domain PD_TILE$tile -applies_to both -no_shift
}
