name,figure,value
dahlgren_ec,bench_block_cycles,2048
dahlgren_ec,cell_area_um2,272140
dahlgren_ec,core_area_um2,6.48504e+06
dahlgren_ec,die_area_um2,6.59968e+06
dahlgren_ec,excepted_endpoints,0
dahlgren_ec,exceptions,2
dahlgren_ec,hold_slack_ns,0.086391
dahlgren_ec,period_ns,7.35
dahlgren_ec,power_mw,104.966
dahlgren_ec,setup_slack_ns,0.678162
dahlgren_ec,synth_cells,12697
dahlgren_ec,timed_endpoints,9818
dahlgren_ec,wire_length_um,1.39274e+06
ec_channel,bench_block_cycles,2048
ec_channel,cell_area_um2,480544
ec_channel,core_area_um2,952217
ec_channel,die_area_um2,1.2034e+06
ec_channel,excepted_endpoints,0
ec_channel,exceptions,2
ec_channel,hold_slack_ns,0.060188
ec_channel,period_ns,7.35
ec_channel,power_mw,21.9588
ec_channel,setup_slack_ns,0.151598
ec_channel,synth_cells,28013
ec_channel,timed_endpoints,13408
ec_channel,wire_length_um,1.51179e+06
