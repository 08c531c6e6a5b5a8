# Echo canceller top balance on routed wires

set ::clock_tree_built 1
source flow/dahlgren_ec/setup.tcl
source flow/lib/macros.tcl
source scripts/clock_arrivals.tcl
load_stage route
time_modes {slow fast}

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll* sg13g2_antennanp}

# Keep the H-tree on its layers as in routing
source tools/layout_hooks.tcl
set_routing_layers -signal Metal2-TopMetal2 -clock TopMetal1-TopMetal2
set partition_cells [get_cells -filter "ref_name == ec_channel" *]
set legs [lmap partition $partition_cells { get_full_name [get_nets -of_objects [get_pins [get_full_name $partition]/clk]] }]
hold_net_layers [concat {clock_trunk_0_net clock_trunk_1_net} $legs] TopMetal1
hold_net_layers {clock_bar_net} TopMetal2

# Time the routed top on extracted wires, in both modes at the slow and the fast corner
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $build/rebalance_before.spef
read_mode_spefs $build/rebalance_before.spef $build/rebalance_before
report_modes "rebalance: before,"

# Balance the spine and the banks again on the extracted wires, and route the chain again
# Setup repair works on mode func at the slow corner alone, and the balance needs the
# fast corner as a scene, so the ECO stage's repairs run in a session of their own.
remove_fillers
global_route -start_incremental
balance_spine "rebalance:"
report_gated_groups "rebalance:"
detailed_placement
check_placement -verbose
global_route -end_incremental
file mkdir $build/reports
detailed_route -output_drc $build/reports/rebalance.drc.rpt
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

save_stage rebalance
