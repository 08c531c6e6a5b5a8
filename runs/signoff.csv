name,figure,value
dahlgren_ec,bench_block_cycles,2048
dahlgren_ec,cell_area_um2,286955
dahlgren_ec,core_area_um2,7.14711e+06
dahlgren_ec,die_area_um2,7.26785e+06
dahlgren_ec,excepted_endpoints,0
dahlgren_ec,exceptions,2
dahlgren_ec,hold_slack_ns,0.046463
dahlgren_ec,period_ns,7.35
dahlgren_ec,power_mw,124.903
dahlgren_ec,setup_slack_ns,0.145668
dahlgren_ec,synth_cells,13353
dahlgren_ec,timed_endpoints,9744
dahlgren_ec,wire_length_um,1.64965e+06
ec_channel,bench_block_cycles,2048
ec_channel,cell_area_um2,507255
ec_channel,core_area_um2,999591
ec_channel,die_area_um2,1.25154e+06
ec_channel,excepted_endpoints,0
ec_channel,exceptions,2
ec_channel,hold_slack_ns,0.062618
ec_channel,period_ns,7.35
ec_channel,power_mw,25.6833
ec_channel,setup_slack_ns,0.339585
ec_channel,synth_cells,29826
ec_channel,timed_endpoints,14192
ec_channel,wire_length_um,1.61714e+06
