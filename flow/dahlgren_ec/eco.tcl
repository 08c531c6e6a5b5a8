# Echo canceller top routed repair

set ::clock_tree_built 1
source flow/dahlgren_ec/setup.tcl
source flow/lib/macros.tcl
load_stage rebalance
time_setup_scene

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll* sg13g2_antennanp}

# Keep the H-tree on its layers as in routing
source tools/layout_hooks.tcl
set_routing_layers -signal Metal2-TopMetal2 -clock TopMetal1-TopMetal2
set partition_cells [get_cells -filter "ref_name == ec_channel" *]
set legs [lmap partition $partition_cells { get_full_name [get_nets -of_objects [get_pins [get_full_name $partition]/clk]] }]
hold_net_layers [concat {clock_trunk_0_net clock_trunk_1_net} $legs] TopMetal1
hold_net_layers {clock_bar_net} TopMetal2

# Time the routed top on extracted wires in mode func at slow
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $build/eco_before.spef
read_mode_spefs $build/eco_before.spef $build/eco_before
report_modes "eco: before repair,"

# Take the fill out and open an incremental route
remove_fillers
global_route -start_incremental

# Repair setup on the routed wires in mode func at slow
# Setup is repaired against each path group's margin for the flow's extraction. The
# top's port and reset paths keep 0.3 ns, since the reset port paths read 0.09 ns
# worse in sign-off than in the flow.
repair_setup eco few

# Check setup in both modes at both corners, then repair slew, load and hold in all of them
# Nets that the setup repair made carry the repair's own estimate in mode func at slow
# alone. The other scenes read the extraction from before it. Keep 10% of each slew
# limit in hand, since the flow extracts at nominal wires and sign-off's slow corner
# at the widest. Design repair timed in one scene buffered 2,781 nets over the
# partitions for edges that no scene of both modes finds too slow.
time_modes {slow fast}
read_mode_spefs $build/eco_before.spef $build/eco_before slow
check_setup_scenes eco
record_repair eco design [scene_names] {
  repair_design -slew_margin 10 -case_ports
}
skip_partition_input_hold $partition_cells

# Route the changes and time them on extracted wires
proc route_changes {} {
  global build kit_platform
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  repair_antennas sg13g2_antennanp -ratio_margin 10
  detailed_placement
  detailed_route -output_drc $build/reports/eco.drc.rpt
  extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
  write_spef $build/eco.spef
  read_mode_spefs $build/eco.spef $build/eco
}
route_changes

# Repair setup once more where the routed changes left endpoints under their margins
# The repair times the nets of the cells that it resizes on global routes, and the
# speed grade channel's multiplier paths lost 0.043 ns to the detailed routes. The
# other scenes meet their margins by over 1 ns, so the repair works on func at slow.
if {[llength [under_margin [group_endpoints eco setup slow]]]} {
  global_route -start_incremental
  repair_setup eco few
  route_changes
}

# Repair hold on the extracted wires, then take back the cells that the routed paths
# do not need, up to three rounds
# A round repairs again only where endpoints are under their margins, each with the
# snapshot that its cells answer to. Design repair then mends the slew of the nets
# that the hold cells rebuilt.
for {set round 1} {$round <= 3} {incr round} {
  set misses [hold_misses eco]
  puts "eco: hold round $round, $misses endpoints under their margins"
  global_route -start_incremental
  if {$misses} {
    repair_hold eco
    record_repair eco design [scene_names] {
      repair_design -slew_margin 10 -case_ports
    }
    route_changes
    global_route -start_incremental
  }
  set removed [take_back_hold eco]
  if {!$removed} {
    global_route -end_incremental
    break
  }
  route_changes
}

# Fill the rows again
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supply_pins
check_antennas -report_file $build/reports/eco.antenna.rpt

# Report on extracted wires at each corner's RC
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $build/eco.spef
read_mode_spefs $build/eco.spef $build/eco
report_stage eco
report_modes "eco:"

save_stage eco
