# Overrange change, final database

set ::clock_tree_built 1
source flow/ec_channel/setup.tcl
source scripts/timing_scenes.tcl
read_kit_lef $srams
read_def $build/change_spliced.def
read_constraints $sdc
source $kit_platform/setRC.tcl
define_timing_scenes

# Check the placement, the wiring and the antennas of the changed layout
check_placement -verbose
check_supply_pins
file mkdir $build/reports
drt::check_drc -output_file $build/reports/final.drc
set antenna_count [check_antennas -report_file $build/reports/final.antenna.rpt]
puts "overrange finish: $antenna_count antenna violations"
set wiring_faults [check_wiring -verbose]
puts "overrange finish: $wiring_faults wiring faults"
if {$antenna_count > 0 || $wiring_faults > 0} {
  puts "overrange finish: FAIL, the changed wiring is not clean"
  exit 1
}

# Write the changed database before extraction, with the release's routing layers
set_routing_layers -signal Metal2-TopMetal1
save_stage final

# Time the changed layout on extracted wires at each corner's RC
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $build/final.spef
read_scene_spefs $build/final.spef $build/final
check_constraints
report_stage final

# Report the new paths as sign-off's mode func times them
# The flow leaves the test controls free, which also times the reset bypass from
# rst_n through the error step's last-cycle decode into the flag (test mode only).
set_case_analysis 0 [get_ports {test_mode scan_en}]
set report $build/reports/final.overrange_paths.rpt
set stream [open $report w]
close $stream
set endpoints [list [get_pins spare_21_flop/D] [get_pins {u_chain_node.chain_out_data\[2\]$_DFF_P_/D}]]
foreach delay {max min} {
  foreach endpoint $endpoints {
    with_output_to_variable text {
      report_checks -path_delay $delay -to $endpoint -format full_clock_expanded -fields {slew cap} -digits 3
    }
    set stream [open $report a]
    puts $stream $text
    close $stream
    regexp {(-?[0-9.]+)\s+slack} $text -> slack
    puts "overrange paths: [expr {$delay eq "max" ? "setup" : "hold"}] slack $slack ns at [get_full_name $endpoint]"
  }
}
puts "timing report: $report"

# List the spare groups with the cells that the change used
source scripts/used_spares.tcl
report_spares $build/reports/final.spares.rpt $build $build/used_spares.txt
