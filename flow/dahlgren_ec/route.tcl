# Echo canceller top routing

set ::clock_tree_built 1
source flow/dahlgren_ec/setup.tcl
load_stage global
time_setup_scene

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll* sg13g2_antennanp}
source flow/lib/macros.tcl

# Keep the trunk and the legs on TopMetal1 and the bar on TopMetal2, as in global routing
source tools/layout_hooks.tcl
set_routing_layers -signal Metal2-TopMetal2 -clock TopMetal1-TopMetal2
set partition_cells [get_cells -filter "ref_name == ec_channel" *]
set legs [lmap partition $partition_cells { get_full_name [get_nets -of_objects [get_pins [get_full_name $partition]/clk]] }]
hold_net_layers [concat {clock_trunk_0_net clock_trunk_1_net} $legs] TopMetal1
hold_net_layers {clock_bar_net} TopMetal2
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-TopMetal2 0.1

# Repair setup on the global routes in mode func at slow
read_guides $build/route.guides
estimate_parasitics -global_routing
repair_setup route few

# Check setup in both modes at both corners
# Hold is left to the ECO stage, whose extraction strays least at fast. Repaired here
# against the global-route margins, the speed grade's top took 152 hold cells and
# 365 um2 over its area target, against 65 at the ECO stage alone.
time_modes {slow fast}
estimate_parasitics -global_routing
check_setup_scenes route

# Legalize and route again with the repaired cells
detailed_placement
check_placement -verbose
global_route -congestion_report_file $build/reports/route.congestion.rpt

# Protect long nets from ports and between blocks with diodes where the router's bridges cannot
repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_placement
check_placement -verbose

# Fill the rows with plain filler cells, which keep Metal1 clean where decap cells do not
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Route in detail
detailed_route -output_drc $build/reports/route.drc.rpt
check_antennas -report_file $build/reports/route.antenna.rpt

# Check supplies and report on extracted wires
check_supply_pins
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $build/route.spef
read_mode_spefs $build/route.spef $build/route
report_stage route
report_modes "route:"

save_stage route
