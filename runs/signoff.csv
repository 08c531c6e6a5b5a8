name,figure,value
dahlgren_ec,bench_block_cycles,2048
dahlgren_ec,cell_area_um2,288559
dahlgren_ec,core_area_um2,6.73256e+06
dahlgren_ec,die_area_um2,6.84872e+06
dahlgren_ec,excepted_endpoints,0
dahlgren_ec,exceptions,2
dahlgren_ec,hold_slack_ns,0.041938
dahlgren_ec,period_ns,7.35
dahlgren_ec,power_mw,127.303
dahlgren_ec,setup_slack_ns,0.347166
dahlgren_ec,synth_cells,13353
dahlgren_ec,timed_endpoints,9936
dahlgren_ec,wire_length_um,1.49778e+06
dahlgren_ec-overrange,bench_block_cycles,2048
dahlgren_ec-overrange,cell_area_um2,288559
dahlgren_ec-overrange,core_area_um2,6.73256e+06
dahlgren_ec-overrange,die_area_um2,6.84872e+06
dahlgren_ec-overrange,excepted_endpoints,0
dahlgren_ec-overrange,exceptions,2
dahlgren_ec-overrange,hold_slack_ns,0.041938
dahlgren_ec-overrange,period_ns,7.35
dahlgren_ec-overrange,power_mw,127.33
dahlgren_ec-overrange,setup_slack_ns,0.347166
dahlgren_ec-overrange,synth_cells,13353
dahlgren_ec-overrange,timed_endpoints,9936
dahlgren_ec-overrange,wire_length_um,1.49778e+06
ec_channel,bench_block_cycles,2048
ec_channel,cell_area_um2,512851
ec_channel,core_area_um2,999591
ec_channel,die_area_um2,1.25154e+06
ec_channel,excepted_endpoints,0
ec_channel,exceptions,2
ec_channel,hold_slack_ns,0.065511
ec_channel,period_ns,7.35
ec_channel,power_mw,26.166
ec_channel,setup_slack_ns,0.225363
ec_channel,synth_cells,29826
ec_channel,timed_endpoints,14328
ec_channel,wire_length_um,1.65436e+06
ec_channel-overrange,bench_block_cycles,2048
ec_channel-overrange,cell_area_um2,512851
ec_channel-overrange,core_area_um2,999591
ec_channel-overrange,die_area_um2,1.25154e+06
ec_channel-overrange,excepted_endpoints,0
ec_channel-overrange,exceptions,2
ec_channel-overrange,hold_slack_ns,0.065653
ec_channel-overrange,period_ns,7.35
ec_channel-overrange,power_mw,26.1729
ec_channel-overrange,setup_slack_ns,0.223534
ec_channel-overrange,synth_cells,29883
ec_channel-overrange,timed_endpoints,14328
ec_channel-overrange,wire_length_um,1.65933e+06
