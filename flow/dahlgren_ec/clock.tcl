# Echo canceller top clock repairs

set ::clock_tree_built 1
source flow/dahlgren_ec/setup.tcl
source scripts/spare_cells.tcl
load_stage tree
time_setup_scene

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll* sg13g2_antennanp}
set_routing_layers -signal Metal2-TopMetal2 -clock TopMetal1-TopMetal2

# Repair setup on the built tree in mode func at slow
estimate_parasitics -placement
repair_setup clock few

# Check setup in both modes at both corners
# Hold is left to the ECO stage, whose extraction strays least at fast.
time_modes {slow fast}
estimate_parasitics -placement
check_setup_scenes clock
legalize_around_spares
check_placement -verbose

# Check supplies and report
global_connect
check_supply_pins
estimate_parasitics -placement
report_clock_latency
report_stage clock
report_modes "clock:"

save_stage clock
