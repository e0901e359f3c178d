# the top's power intent with a domain on u_tile8, which does not exist
/^# power states$/i create_power_domain PD_TILE8 -elements u_tile8 -supply {primary SS_TX}\n
