name,figure,value
dahlgren_ec,bench_block_cycles,2048
dahlgren_ec,cell_area_um2,273234
dahlgren_ec,core_area_um2,6.73256e+06
dahlgren_ec,die_area_um2,6.84872e+06
dahlgren_ec,excepted_endpoints,0
dahlgren_ec,exceptions,2
dahlgren_ec,hold_slack_ns,0.0676
dahlgren_ec,period_ns,7.35
dahlgren_ec,power_mw,124.839
dahlgren_ec,setup_slack_ns,0.100157
dahlgren_ec,synth_cells,13353
dahlgren_ec,timed_endpoints,9744
dahlgren_ec,wire_length_um,1.42249e+06
ec_channel,bench_block_cycles,2048
ec_channel,cell_area_um2,508008
ec_channel,core_area_um2,999591
ec_channel,die_area_um2,1.25154e+06
ec_channel,excepted_endpoints,0
ec_channel,exceptions,2
ec_channel,hold_slack_ns,0.060789
ec_channel,period_ns,7.35
ec_channel,power_mw,25.7301
ec_channel,setup_slack_ns,0.290437
ec_channel,synth_cells,29826
ec_channel,timed_endpoints,14192
ec_channel,wire_length_um,1.6156e+06
