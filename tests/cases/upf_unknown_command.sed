# the top's power intent with a command that read_upf takes and the UPF check does not know
$a \\nset_port_attributes -ports {dac0_data} -driver_supply SS_AO
