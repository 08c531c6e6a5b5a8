# Echo canceller top placement

source flow/dahlgren_ec/setup.tcl
source scripts/spine_reports.tcl
load_stage pdn

set_routing_layers -signal Metal2-TopMetal2
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dl* sg13g2_antennanp}

# Place once without timing to find where the flops lie
global_placement -density 0.60

# Add the spare groups on a grid that keeps every logic row within 120 um of one
# Each group is one row of cells, and the grid aims 2 um inside the limit.
source scripts/spare_cells.tcl
set outer_regions {capture_u_engine_u_bank0 capture_u_engine_u_bank3}
insert_spare_cells $build 118.0 $outer_regions {u_reset_pipe.stage[1]$_DFF_P_}

# Stitch the chains through the top flops and one partition chain each, then place again
source scripts/scan_stitch.tcl
global_placement -density 0.60 -timing_driven

# Buffer long and heavily loaded nets, scan_en among them
# Repair setup with 0.3 ns in hand. The engine's multiplier stages lose 0.3 to 0.4 ns
# to the tree and the routes, and after routing the repair can only resize them.
estimate_parasitics -placement
repair_design
hold_test_controls
repair_timing -setup -setup_margin 0.3
free_test_controls

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Check supplies and constraints
global_connect
check_supply_pins
estimate_parasitics -placement
check_constraints
check_macros
hold_test_controls
report_stage place
report_spares $build/reports/place.spares.rpt $build
report_spine_bands $build/reports/place.spine_bands.rpt 10.0

save_stage place
