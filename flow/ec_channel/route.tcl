# Channel partition routing

set ::clock_tree_built 1
source flow/ec_channel/setup.tcl
source scripts/sram_clocks.tcl
load_stage clock
time_setup_scene

set_routing_layers -signal Metal2-TopMetal1
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_dfrbp_2 sg13g2_antennanp}

# Space the TopMetal1 tracks by width and spacing, 3.28 um
# At the platform's 2.28 um pitch two wires on neighbouring tracks are 0.64 um
# apart against the 1.64 um rule, and the router left such a jog over u_spectrum.
set top_layer [[ord::get_db_tech] findLayer TopMetal1]
odb::dbTrackGrid_destroy [[ord::get_db_block] findTrackGrid $top_layer]
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# Leave Metal2 and Metal3 room for pin access
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# Put a diode beside every input pin but the clock
# The top's wire into a pin can reach the gates behind it on a lower metal than
# its driver, and the abstract carries no antenna values for the top to see them.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set diode_count 0
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "INPUT" || [$term getName] eq "clk"} continue
  set pin [$term getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$diode getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$diode getHeight])}]
  set name [string map {[ _ ] _} pin_diode_[$term getName]]
  set inst [odb::dbInst_create $block $diode $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect [$term getNet]
  incr diode_count
}
puts "pin diodes: $diode_count"
detailed_placement
check_placement -verbose
global_connect

# Route globally
file mkdir $build/reports
global_route -guide_file $build/route.guide -congestion_report_file $build/reports/congestion.rpt

# Repair slew, load and setup on the global routes in mode func at slow
estimate_parasitics -global_routing
record_repair route design slow {
  repair_design -case_ports
}
repair_setup route few

# Check setup in both modes at both corners
# Hold is left to the ECO stage, whose extraction strays least at fast. Repaired here
# against the global-route margins, the speed grade's channel took 367 hold cells,
# against 178 at the ECO stage alone.
time_modes {slow fast}
estimate_parasitics -global_routing
check_setup_scenes route
detailed_placement
check_placement -verbose
global_connect
global_route -guide_file $build/route.guide -congestion_report_file $build/reports/congestion.rpt

# Protect long nets against antenna charge before the detailed route
repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement -verbose
global_connect

# Route in detail
detailed_route -output_drc $build/reports/route.drc -droute_end_iter 64 -verbose 1

# Add diodes where the route left antenna violations, and route again
# Long nets across the SRAM strips can still break the cumulative ratio after
# the router's own cure, so give it up to three rounds.
set antenna_count [check_antennas -report_file $build/reports/route.antenna.rpt]
for {set round 1} {$round <= 3 && $antenna_count > 0} {incr round} {
  puts "antenna violations before round $round: $antenna_count"
  repair_antennas sg13g2_antennanp -ratio_margin 10
  check_placement -verbose
  global_connect
  detailed_route -output_drc $build/reports/route.drc -droute_end_iter 64 -verbose 1
  set antenna_count [check_antennas -report_file $build/reports/route.antenna.rpt]
}
puts "antenna violations: $antenna_count"

# Time the routed layout on extracted wires
check_supply_pins
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $build/route.spef
read_mode_spefs $build/route.spef $build/route
check_constraints
report_stage route
report_modes "route:"

# Report the SRAM clocks on the routed extraction at each corner's RC
write_sram_clock_report route

save_stage route
