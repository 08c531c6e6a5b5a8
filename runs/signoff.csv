name,figure,value
dahlgren_ec,bench_block_cycles,2048
dahlgren_ec,cell_area_um2,265708
dahlgren_ec,core_area_um2,6.48504e+06
dahlgren_ec,die_area_um2,6.59968e+06
dahlgren_ec,excepted_endpoints,167
dahlgren_ec,exceptions,3
dahlgren_ec,hold_slack_ns,0.011096
dahlgren_ec,period_ns,7.35
dahlgren_ec,power_mw,105.168
dahlgren_ec,setup_slack_ns,0.426334
dahlgren_ec,synth_cells,12697
dahlgren_ec,timed_endpoints,9818
dahlgren_ec,wire_length_um,1.30144e+06
dahlgren_ec-150,bench_block_cycles,2048
dahlgren_ec-150,cell_area_um2,268660
dahlgren_ec-150,core_area_um2,6.55929e+06
dahlgren_ec-150,die_area_um2,6.67439e+06
dahlgren_ec-150,excepted_endpoints,168
dahlgren_ec-150,exceptions,3
dahlgren_ec-150,hold_slack_ns,0.050584
dahlgren_ec-150,period_ns,6.667
dahlgren_ec-150,power_mw,119.514
dahlgren_ec-150,setup_slack_ns,0.244106
dahlgren_ec-150,synth_cells,12819
dahlgren_ec-150,timed_endpoints,9822
dahlgren_ec-150,wire_length_um,1.34428e+06
ec_channel,bench_block_cycles,2048
ec_channel,cell_area_um2,484111
ec_channel,core_area_um2,966429
ec_channel,die_area_um2,1.2034e+06
ec_channel,excepted_endpoints,0
ec_channel,exceptions,2
ec_channel,hold_slack_ns,0.024148
ec_channel,period_ns,7.35
ec_channel,power_mw,21.9959
ec_channel,setup_slack_ns,0.198467
ec_channel,synth_cells,28553
ec_channel,timed_endpoints,13666
ec_channel,wire_length_um,1.56169e+06
ec_channel-150,bench_block_cycles,2048
ec_channel-150,cell_area_um2,500780
ec_channel-150,core_area_um2,980641
ec_channel-150,die_area_um2,1.21784e+06
ec_channel-150,excepted_endpoints,0
ec_channel-150,exceptions,2
ec_channel-150,hold_slack_ns,0.02096
ec_channel-150,period_ns,6.667
ec_channel-150,power_mw,25.1241
ec_channel-150,setup_slack_ns,0.011819
ec_channel-150,synth_cells,29390
ec_channel-150,timed_endpoints,13666
ec_channel-150,wire_length_um,1.56464e+06
