# Channel partition finish

set ::clock_tree_built 1
source flow/ec_channel/setup.tcl
load_stage eco
time_modes {slow fast}

# Fill the rows with plain fill cells
# Decap cells break the Metal1 spacing rule M1.b beside routed pins, so none are used.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supply_pins

# Check the wiring once more with the fill in place
file mkdir $build/reports
drt::check_drc -output_file $build/reports/final.drc
set antenna_count [check_antennas -report_file $build/reports/final.antenna.rpt]
puts "final: $antenna_count antenna violations"

# Write the hand-off database before extraction, which drops the router's patches
save_stage final

# Time the final layout on extracted wires at each corner's RC
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $build/final.spef
read_mode_spefs $build/final.spef $build/final
check_constraints
report_stage final
report_modes "final:"

# List the spare groups with their places and reach
source scripts/spare_cells.tcl
report_spares $build/reports/final.spares.rpt $build
