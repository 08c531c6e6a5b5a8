# Echo canceller top routed repair

set ::clock_tree_built 1
source flow/dahlgren_ec/setup.tcl
source flow/lib/macros.tcl
source scripts/clock_arrivals.tcl
load_stage route

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll* sg13g2_antennanp}

# Keep the H-tree on its layers as in routing
source tools/layout_hooks.tcl
set_routing_layers -signal Metal2-TopMetal2 -clock TopMetal1-TopMetal2
set partition_cells [get_cells -filter "ref_name == ec_channel" *]
set legs [lmap partition $partition_cells { get_full_name [get_nets -of_objects [get_pins [get_full_name $partition]/clk]] }]
hold_net_layers [concat {clock_trunk_0_net clock_trunk_1_net} $legs] TopMetal1
hold_net_layers {clock_bar_net} TopMetal2

# Time the routed top on extracted wires
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $build/eco_before.spef
read_spef $build/eco_before.spef
puts [format "eco: before repair, setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]

# Take the fill out and open an incremental route
remove_fillers
global_route -start_incremental

# Time the fast corner beside the slow one, so that hold is repaired where it binds
define_kit_scenes $srams [dict create slow $partition_views/ec_channel_slow.lib fast $partition_views/ec_channel_fast.lib]
read_scene_spefs $build/eco_before.spef $build/eco_before
puts [format "eco: slow and fast, setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]

# Balance the spine against the partitions again on the extracted wires, at both corners
# The chain was set on placement estimates, which price the H-tree's top metal and
# the spine's tree differently from extraction.
set partitions [instances_of ec_channel 4]
set scenes {slow fast}
foreach scene $scenes {
  dict set partition_mean $scene [partitions_mean $partitions $partition_views $scene]
  dict set spine_start $scene [mean_clock_arrival clk $scene]
  dict set root_start $scene [clock_arrival clock_spine/X $scene]
  puts [format "eco: %s, partitions' mean %.3f ns, spine's mean %.3f ns" $scene \
    [dict get $partition_mean $scene] [dict get $spine_start $scene]]
}
set chain_options {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_dlygate4sd1_1}
balance_chain [lsort -dictionary [lmap cell [get_cells -quiet clock_spine_delay_*] { get_full_name $cell }]] $chain_options spine_miss
foreach scene $scenes {
  dict set spine_mean $scene [mean_clock_arrival clk $scene]
  puts [format "eco: %s, spine's mean %.3f ns against the partitions' %.3f ns" $scene \
    [dict get $spine_mean $scene] [dict get $partition_mean $scene]]
}

# Keep the banks about 0.3 ns ahead of the spine at the slow corner
set spine_slow [dict get $spine_mean slow]
set bank_pin [lindex [instances_of RM_IHPSG13_1P_256x48_c2_bm_bist 4] 0]/A_CLK
balance_chain [lsort -dictionary [lmap cell [get_cells -quiet clock_banks_delay_*] { get_full_name $cell }]] \
  {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2} \
  [list apply {{pin target} { expr {abs([clock_arrival $pin slow] - $target)} }} $bank_pin [expr {$spine_slow - 0.3}]]
puts [format "eco: banks %.3f ns ahead of the spine at slow" [expr {$spine_slow - [clock_arrival $bank_pin slow]}]]

# Repair on the routed wires, hold only towards the spine
# Keep 0.3 ns of setup and 10% of each slew limit in hand, since the flow extracts at
# nominal wires and sign-off's slow corner at the widest. The top's reset port paths
# read 0.09 ns worse in sign-off, and with 0.15 ns in hand the repair was taken
# back with 0.134 ns. Each partition holds its own inputs within its budgets.
repair_design -slew_margin 10
hold_test_controls
repair_timing -setup -setup_margin 0.3
free_test_controls
set_false_path -hold -to [get_pins -of_objects $partition_cells -filter "direction == input"]

repair_timing -hold -hold_margin 0.03

# Mend the slew of nets that the timing repair rebuilt
repair_design -slew_margin 10
detailed_placement
check_placement -verbose
global_route -end_incremental
repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_placement

# Route the changed nets and fill the rows again
detailed_route -output_drc $build/reports/eco.drc.rpt
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supply_pins
check_antennas -report_file $build/reports/eco.antenna.rpt

# Report on extracted wires at each corner's RC
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $build/eco.spef
read_scene_spefs $build/eco.spef $build/eco
hold_test_controls
report_stage eco

save_stage eco
