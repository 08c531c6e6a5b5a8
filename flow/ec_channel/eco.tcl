# Channel partition timing ECO

set ::clock_tree_built 1
source flow/ec_channel/setup.tcl
source scripts/sram_clocks.tcl
load_stage route
time_setup_scene

set_routing_layers -signal Metal2-TopMetal1
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_dfrbp_2 sg13g2_antennanp}

# Time the routed layout on extracted wires in mode func at slow
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $build/eco_before.spef
read_mode_spefs $build/eco_before.spef $build/eco_before
report_modes "eco: before repair,"

# Repair setup in mode func at slow, keeping the routes of untouched nets
global_route -start_incremental

# Bring the SRAM clocks to their target on the routed registers' mean
correct_sram_clocks $sram_aim

repair_setup eco few

# Check setup in both modes at both corners on the extraction, then repair slew, load and hold
# Nets that the setup repair made carry the repair's own estimate in mode func at slow
# alone. The other scenes read the extraction from before it.
time_modes {slow fast}
read_mode_spefs $build/eco_before.spef $build/eco_before slow
check_setup_scenes eco
record_repair eco design [scene_names] {
  repair_design -case_ports
}

# Route the changes and time them on extracted wires
proc route_changes {} {
  global build kit_platform
  detailed_placement
  check_placement -verbose
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $build/reports/eco.drc -droute_end_iter 64 -verbose 1
  extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
  write_spef $build/eco.spef
  read_mode_spefs $build/eco.spef $build/eco
}
file mkdir $build/reports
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

# Correct the SRAM clocks again on the new routes, up to two rounds
# The route stage lays a long feed net among all the others, and rerouted here it can
# take a shorter path and move its SRAM by 0.04 ns. A second reroute keeps the path.
for {set round 1} {$round <= 2 && [sram_clock_misses $sram_aim]} {incr round} {
  puts "sram clocks: correction round $round on the rerouted layout"
  global_route -start_incremental
  set changed [correct_sram_clocks $sram_aim]
  if {!$changed} {
    global_route -end_incremental
    break
  }
  route_changes
}

# Repair hold on the extracted wires, then take back the cells that the routed paths
# do not need, up to three rounds
# A round repairs again only where endpoints are under their margins, each with the
# snapshot that its cells answer to.
for {set round 1} {$round <= 3} {incr round} {
  set misses [hold_misses eco]
  puts "eco: hold round $round, $misses endpoints under their margins"
  global_route -start_incremental
  if {$misses} {
    repair_hold eco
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

# Add diodes where the new routes break antenna rules, as in the route stage
set antenna_count [check_antennas -report_file $build/reports/eco.antenna.rpt]
for {set round 1} {$round <= 3 && $antenna_count > 0} {incr round} {
  puts "antenna violations before round $round: $antenna_count"
  repair_antennas sg13g2_antennanp -ratio_margin 10
  check_placement -verbose
  global_connect
  detailed_route -output_drc $build/reports/eco.drc -droute_end_iter 64 -verbose 1
  set antenna_count [check_antennas -report_file $build/reports/eco.antenna.rpt]
}
puts "antenna violations: $antenna_count"

# Time the result
check_supply_pins
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $build/eco.spef
read_mode_spefs $build/eco.spef $build/eco
check_constraints
write_sram_clock_report eco
report_stage eco
report_modes "eco:"

save_stage eco
