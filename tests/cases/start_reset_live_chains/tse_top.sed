# the configuration crossing of release 1.1 reads CHAINS through its own input
/tse_cfg_cdc u_cfg_cdc (/,/^  );/{
  /^ *\.chains(chains),$/d
  s/^\( *\)\.delays(delays),$/&\n\1.chains(chains),/
}
