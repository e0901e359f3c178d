s/tile_cfg_valid == '0 || !chain_active || dac_clear_all/tile_cfg_valid == '0 || !packet_open || dac_clear_all/
