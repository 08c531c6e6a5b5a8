# Echo canceller top final views

set ::clock_tree_built 1
source flow/dahlgren_ec/setup.tcl
load_stage eco
time_modes slow

# Check the layout
check_placement -verbose
check_supply_pins
check_antennas -report_file $build/reports/final.antenna.rpt

# Extract the final wires and report at the slow corner's RC
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $build/final.spef
read_corner_spef $build/final.spef $build/final_slow.spef
report_clock_latency
report_stage final
report_modes "final:"

# List the spare groups with their places and reach
source scripts/spare_cells.tcl
report_spares $build/reports/final.spares.rpt $build

save_stage final
